# trch_mux utilization at the floorplan

import argparse
import re

from layout_data import CheckError, finish, flow_settings, kit_lefs, master_of, read_def, read_lefs, run

# Outline frozen at RTL freeze, in um
DIE = (2878.08, 1795.50)
CORE_ORIGIN = (10.08, 11.34)
CORE = (2857.92, 1772.82)
CORE_ROWS = 469

# Highest utilization at the floorplan, derived in scripts/README.rst
CEILING = 63.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan DEF after the scan swap")
    parser.add_argument("--log", required=True, help="the floorplan stage log")
    arguments = parser.parse_args()
    failures = 0
    checks = 0

    def check(ok, text):
        nonlocal failures, checks
        checks += 1
        failures += 0 if ok else 1
        print(f"{'pass' if ok else 'FAIL'}: {text}")

    # Read the kit and the floorplan
    print(f"utilization: reading {arguments.def_file}")
    masters, sites = read_lefs(kit_lefs())
    twins = flow_settings(["scan_twins"])["scan_twins"]
    twin_of = dict(zip(twins[0::2], twins[1::2]))
    design = read_def(arguments.def_file)
    units = design["units"]

    # Sum the cells, each flip-flop at its scan cell's size
    cell_area = 0.0
    macro_area = 0.0
    swapped = 0
    for name, (master_name, *_) in design["components"].items():
        if master_name in twin_of:
            master_name = twin_of[master_name]
            swapped += 1
        master = master_of(masters, master_name)
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    print(f"utilization: {len(design['components'])} components, {swapped} flip-flops counted at their scan cell")

    # Take the core as the extent of the rows
    if not design["rows"]:
        raise CheckError(f"{arguments.def_file} has no rows")
    left = min(row["x"] for row in design["rows"])
    bottom = min(row["y"] for row in design["rows"])
    right = max(row["x"] + (row["columns"] - 1) * row["step_x"] + sites[row["site"]]["width"] * units
                for row in design["rows"])
    top = max(row["y"] + (row["rows"] - 1) * row["step_y"] + sites[row["site"]]["height"] * units
              for row in design["rows"])
    core_width = (right - left) / units
    core_height = (top - bottom) / units
    row_levels = len({row["y"] + step * row["step_y"] for row in design["rows"] for step in range(row["rows"])})
    print(f"utilization: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.2f} x "
          f"{core_height:.2f} um at ({left / units:.2f}, {bottom / units:.2f}) in {row_levels} rows")

    # Hold the frozen outline
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    check(die[0] == 0 and die[1] == 0 and abs(die_width - DIE[0]) < 0.005 and abs(die_height - DIE[1]) < 0.005,
          f"die {die_width:.2f} x {die_height:.2f} um against the frozen {DIE[0]:.2f} x {DIE[1]:.2f} um")
    check(abs(left / units - CORE_ORIGIN[0]) < 0.005 and abs(bottom / units - CORE_ORIGIN[1]) < 0.005
          and abs(core_width - CORE[0]) < 0.005 and abs(core_height - CORE[1]) < 0.005 and row_levels == CORE_ROWS,
          f"core {core_width:.2f} x {core_height:.2f} um at ({left / units:.2f}, {bottom / units:.2f}) in "
          f"{row_levels} rows against the frozen {CORE[0]:.2f} x {CORE[1]:.2f} um at "
          f"({CORE_ORIGIN[0]:.2f}, {CORE_ORIGIN[1]:.2f}) in {CORE_ROWS} rows")

    # Report the utilization against its ceiling
    utilization = 100.0 * (cell_area + macro_area) / (CORE[0] * CORE[1])
    check(utilization <= CEILING, f"utilization at the floorplan {utilization:.2f}% against a ceiling of {CEILING:.0f}%")

    # Compare with the figures that the floorplan stage printed
    text = open(arguments.log).read()
    areas = re.search(r"floorplan: cells (\d+) um2 \(flip-flops as scan cells\), macros (\d+) um2", text)
    sizes = re.search(r"floorplan: core ([\d.]+) x ([\d.]+) um, die ([\d.]+) x ([\d.]+) um, aspect [\d.]+, "
                      r"utilization ([\d.]+)%", text)
    if not areas or not sizes:
        raise CheckError(f"{arguments.log} lacks the floorplan stage's area or core line")
    logged_cells, logged_macros = (float(value) for value in areas.groups())
    logged_width, logged_height, logged_die_width, logged_die_height, logged_utilization = (
        float(value) for value in sizes.groups())
    check(abs(logged_cells - cell_area) <= 1.0 and abs(logged_macros - macro_area) <= 1.0,
          f"the stage log gives cells {logged_cells:.0f} um2 and macros {logged_macros:.0f} um2")
    check(abs(logged_width - core_width) <= 0.01 and abs(logged_height - core_height) <= 0.01,
          f"the stage log gives a core of {logged_width:.2f} x {logged_height:.2f} um")
    check(abs(logged_die_width - die_width) <= 0.01 and abs(logged_die_height - die_height) <= 0.01,
          f"the stage log gives a die of {logged_die_width:.2f} x {logged_die_height:.2f} um")
    check(abs(logged_utilization - utilization) <= 0.01, f"the stage log gives {logged_utilization:.2f}%")
    return finish(failures, checks)


if __name__ == "__main__":
    run(main)
