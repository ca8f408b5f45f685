# trch_mux decap share of the free row area

import argparse
import fnmatch

from layout_data import CheckError, finish, kit_lefs, master_of, read_def, read_lefs, run

# The specification's least share of the row area that logic leaves free
SHARE_LIMIT = 60.0

DECAP = "sg13g2_decap_*"
FILL = "sg13g2_fill_*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    arguments = parser.parse_args()
    failures = 0
    checks = 0

    def check(ok, text):
        nonlocal failures, checks
        checks += 1
        failures += 0 if ok else 1
        print(f"{'pass' if ok else 'FAIL'}: {text}")

    # Read the kit and the layout
    masters, sites = read_lefs(kit_lefs())
    print(f"decap: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    units = design["units"]

    # Sum the rows
    row_area = 0.0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"row site {row['site']} is in no LEF")
        row_area += row["columns"] * row["rows"] * sites[row["site"]]["width"] * sites[row["site"]]["height"]
    if not row_area:
        raise CheckError(f"{arguments.def_file} has no rows")

    # Sum the cells in the rows by kind
    area = {"logic": 0.0, "decap": 0.0, "fill": 0.0}
    count = {"logic": 0, "decap": 0, "fill": 0}
    for name, (master_name, status, *_) in design["components"].items():
        master = master_of(masters, master_name)
        if master["class"].startswith("BLOCK"):
            continue
        if status == "UNPLACED":
            raise CheckError(f"{name} is not placed")
        if fnmatch.fnmatch(master_name, DECAP):
            kind = "decap"
        elif fnmatch.fnmatch(master_name, FILL):
            kind = "fill"
        elif master["class"].startswith("CORE SPACER"):
            raise CheckError(f"{master_name} is a spacer cell that is neither decap nor fill")
        else:
            kind = "logic"
        area[kind] += master["width"] * master["height"]
        count[kind] += 1
    free = row_area - area["logic"]
    empty = free - area["decap"] - area["fill"]
    print(f"decap: rows {row_area:.0f} um2, logic {area['logic']:.0f} um2 in {count['logic']} cells, "
          f"decap {area['decap']:.0f} um2 in {count['decap']} cells, fill {area['fill']:.0f} um2 in {count['fill']} cells, "
          f"{empty:.0f} um2 empty")
    check(empty >= -1.0, "the cells fit in the rows")
    share = 100.0 * area["decap"] / free
    check(share >= SHARE_LIMIT, f"decap in {share:.1f}% of the free row area of {free:.0f} um2, limit {SHARE_LIMIT:.0f}%")
    return finish(failures, checks)


if __name__ == "__main__":
    run(main)
