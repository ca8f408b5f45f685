# Layout checks on damaged layouts

import argparse
import os
import re
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def copy_lines(source, target, change):
    """Write target from source, each line passed through change, which returns the line or None to drop it."""
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader):
            new = change(number, line)
            if new != line:
                changed += 1
            if new is not None:
                writer.write(new)
    if not changed:
        sys.exit(f"selftest: nothing changed in the copy {target}")
    print(f"selftest: wrote {target}, {changed} lines changed")
    return target


def component_master(line):
    match = re.match(r"\s*- (\S+) (\S+) ", line)
    return match.groups() if match else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--scan-def", required=True, help="the floorplan DEF after the scan swap")
    parser.add_argument("--floorplan-log", required=True, help="the floorplan stage log")
    parser.add_argument("--map", required=True, help="the spare-cell map")
    parser.add_argument("--work", required=True, help="folder for the damaged copies and logs")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script with OpenROAD's commands")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    final_def = arguments.def_file
    spef = arguments.spef
    spare_map = arguments.map
    floorplan_log = arguments.floorplan_log
    for path in (final_def, spef, spare_map, floorplan_log, arguments.scan_def):
        if not os.path.isfile(path):
            sys.exit(f"selftest: missing {path}")
    cases = []

    # Copy every other cell of the floorplan
    in_components = [False]

    def thick(number, line):
        if line.startswith("COMPONENTS"):
            in_components[0] = True
        elif line.startswith("END COMPONENTS"):
            in_components[0] = False
        elif in_components[0] and number % 2 == 0 and "RM_IHPSG13" not in line:
            match = re.match(r"(\s*- )(\S+)( .*)", line, re.S)
            if match and match.group(3).rstrip().endswith(";"):
                return line + f"{match.group(1)}{match.group(2)}_copy{match.group(3)}"
        return line
    damaged = copy_lines(arguments.scan_def, os.path.join(work, "thick_floorplan.def"), thick)
    cases.append(("utilization with every other cell copied", "utilization at the floorplan",
                  ["python3", f"{SCRIPTS}/check_utilization.py", "--def", damaged, "--log", floorplan_log]))

    # Widen the die by one site
    def wide_die(number, line):
        if line.startswith("DIEAREA"):
            return re.sub(r"\( (\d+) (\d+) \) ;",
                          lambda match: f"( {int(match.group(1)) + 480} {match.group(2)} ) ;", line)
        return line
    damaged = copy_lines(arguments.scan_def, os.path.join(work, "wide_die.def"), wide_die)
    cases.append(("outline with the die one site wider", "against the frozen 2878.08 x 1795.50 um",
                  ["python3", f"{SCRIPTS}/check_utilization.py", "--def", damaged, "--log", floorplan_log]))

    # Drop the top row of the core
    rows = [line for line in open(arguments.scan_def) if line.startswith("ROW ")]
    top_row = max(int(line.split()[4]) for line in rows) if rows else None

    def low_core(number, line):
        if line.startswith("ROW ") and int(line.split()[4]) == top_row:
            return None
        return line
    damaged = copy_lines(arguments.scan_def, os.path.join(work, "low_core.def"), low_core)
    cases.append(("outline with the top row taken out", "in 469 rows",
                  ["python3", f"{SCRIPTS}/check_utilization.py", "--def", damaged, "--log", floorplan_log]))

    # Remove one spare group
    def no_group(number, line):
        if re.match(r"\s*- spare_05_02_\d+ ", line):
            return None
        return re.sub(r"\( spare_05_02_\d+ \S+ \) ?", "", line)
    damaged = copy_lines(final_def, os.path.join(work, "no_group.def"), no_group)
    cases.append(("spares with group 05_02 removed", "farthest logic cell",
                  ["python3", f"{SCRIPTS}/check_spares.py", "--def", damaged, "--map", spare_map]))

    # Keep only four cells of every spare group
    def few_spares(number, line):
        match = re.match(r"\s*- spare_\d+_\d+_(\d+) ", line)
        if match and int(match.group(1)) >= 4:
            return None
        return re.sub(r"\( spare_\d+_\d+_(?:[4-9]|\d\d) \S+ \) ?", "", line)
    damaged = copy_lines(final_def, os.path.join(work, "few_spares.def"), few_spares)
    cases.append(("spares with four cells a group", "of the logic instances against",
                  ["python3", f"{SCRIPTS}/check_spares.py", "--def", damaged, "--map", spare_map]))

    # Float one spare input, hand another to a logic net and tie a reset low
    taken = [False]

    def loose_inputs(number, line):
        line = line.replace("( spare_00_00_0 A ) ", "")
        line = line.replace("( spare_00_00_9 RESET_B ) ", "")
        line = line.replace("( spare_00_00_tie_low_0 L_LO ) ", "( spare_00_00_tie_low_0 L_LO ) ( spare_00_00_9 RESET_B ) ")
        if "( spare_00_00_2 A ) " in line:
            line = line.replace("( spare_00_00_2 A ) ", "")
        elif not taken[0] and re.match(r"\s*- _\d+_ \( \S+ [XY] \) \( \S+ A \)", line):
            taken[0] = True
            line = line.replace(" ) ", " ) ( spare_00_00_2 A ) ", 1)
        return line
    damaged = copy_lines(final_def, os.path.join(work, "loose_inputs.def"), loose_inputs)
    cases.append(("spares with an input floating, one on a logic net and a reset tied low", "inputs of free spare cells",
                  ["python3", f"{SCRIPTS}/check_spares.py", "--def", damaged, "--map", spare_map]))

    # Swap half of the decap cells for fill of the same width
    def fill_for_decap(number, line):
        name, master = component_master(line)
        if master and master.startswith("sg13g2_decap_") and number % 2:
            return line.replace(master, master.replace("decap", "fill"), 1)
        return line
    damaged = copy_lines(final_def, os.path.join(work, "half_decap.def"), fill_for_decap)
    cases.append(("decap with half the cells swapped for fill", "decap in",
                  ["python3", f"{SCRIPTS}/check_decap.py", "--def", damaged]))

    # Delay one memory clock and one leaf of the clk tree with delay cells
    def late_clocks(number, line):
        name, master = component_master(line)
        if name in ("macro_clock_017916", "clkbuf_leaf_117_clk"):
            return line.replace(master, "sg13g2_dlygate4sd3_1", 1)
        return line
    damaged = copy_lines(final_def, os.path.join(work, "late_clocks.def"), late_clocks)
    for corner in ("slow", "fast"):
        cases.append((f"clocks at the {corner} corner with a late memory clock and a late leaf", "clock leads",
                      ["env", f"CORNER={corner}", f"LAYOUT_DEF={damaged}", f"LAYOUT_SPEF={spef}",
                       *shlex.split(arguments.router), f"{SCRIPTS}/check_clocks.tcl"]))
        cases.append((f"clocks at the {corner} corner with a late memory clock and a late leaf", "skew among registers",
                      None))

    # Take the parasitics of one clock leaf out of the SPEF
    index = None
    for line in open(spef):
        if line.rstrip().endswith(" clknet_leaf_117_clk"):
            index = line.split()[0]
            break
    if index is None:
        sys.exit("selftest: clknet_leaf_117_clk is not in the SPEF name map")
    skipping = [False]

    def no_leaf(number, line):
        if line.startswith(f"*D_NET {index} "):
            skipping[0] = True
        if skipping[0]:
            if line.startswith("*END"):
                skipping[0] = False
            return None
        return line
    damaged = copy_lines(spef, os.path.join(work, "no_leaf.spef"), no_leaf)
    cases.append(("clocks with a leaf net missing from the parasitics", "parasitics on all",
                  ["env", "CORNER=slow", f"LAYOUT_DEF={final_def}", f"LAYOUT_SPEF={damaged}",
                   *shlex.split(arguments.router), f"{SCRIPTS}/check_clocks.tcl"]))

    # Run a check on a missing file
    cases.append(("decap on a missing DEF", "could not run",
                  ["python3", f"{SCRIPTS}/check_decap.py", "--def", os.path.join(work, "missing.def")]))

    # Expect every check to fail, on the line that its damage aims at
    passed = 0
    failed = 0
    output = ""
    status = 0
    for number, (title, expected, command) in enumerate(cases):
        if command is not None:
            print(f"selftest: {title}")
            result = subprocess.run(command, capture_output=True, text=True, cwd=os.path.dirname(SCRIPTS))
            output = result.stdout + result.stderr
            status = result.returncode
            with open(os.path.join(work, f"case_{number}.log"), "w") as log:
                log.write(output)
        lines = [line for line in output.splitlines() if line.startswith("FAIL") and expected in line]
        if status and lines:
            passed += 1
            print(f"selftest: failed as expected, {lines[0]}")
        else:
            failed += 1
            print(f"selftest: MISSED, exit {status} and no FAIL line with '{expected}'")
    print(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
