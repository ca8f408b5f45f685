# trch_mux utilization at the floorplan

import argparse
import re

from layout_data import CheckError, finish, flow_settings, kit_lefs, master_of, read_def, read_lefs, run

# The specification's starting utilization, given to a whole percent
TARGET = 53.0
TOLERANCE = 0.5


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
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.2f} x "
          f"{core_height:.2f} um")
    check(abs(utilization - TARGET) <= TOLERANCE,
          f"utilization at the floorplan {utilization:.2f}% against {TARGET:.0f}% +- {TOLERANCE} point")

    # Compare with the figures that the floorplan stage printed
    text = open(arguments.log).read()
    areas = re.search(r"floorplan: cells (\d+) um2 \(flip-flops as scan cells\), macros (\d+) um2", text)
    sizes = re.search(r"floorplan: core ([\d.]+) x ([\d.]+) um, die ([\d.]+) x ([\d.]+) um, aspect [\d.]+, "
                      r"utilization ([\d.]+)%", text)
    if not areas or not sizes:
        raise CheckError(f"{arguments.log} lacks the floorplan stage's area or core line")
    logged_cells, logged_macros = (float(value) for value in areas.groups())
    logged_width, logged_height, die_width, die_height, logged_utilization = (float(value) for value in sizes.groups())
    check(abs(logged_cells - cell_area) <= 1.0 and abs(logged_macros - macro_area) <= 1.0,
          f"the stage log gives cells {logged_cells:.0f} um2 and macros {logged_macros:.0f} um2")
    check(abs(logged_width - core_width) <= 0.01 and abs(logged_height - core_height) <= 0.01,
          f"the stage log gives a core of {logged_width:.2f} x {logged_height:.2f} um")
    die = design["die"]
    check(abs((die[2] - die[0]) / units - die_width) <= 0.01 and abs((die[3] - die[1]) / units - die_height) <= 0.01,
          f"the stage log gives a die of {die_width:.2f} x {die_height:.2f} um")
    check(abs(logged_utilization - utilization) <= 0.01, f"the stage log gives {logged_utilization:.2f}%")
    return finish(failures, checks)


if __name__ == "__main__":
    run(main)
