#!/usr/bin/env python3
"""Power of a sign-off power run by class of cell and by unit.

scripts/power_classes.py INSTANCES.TSV [--total MW] [--json OUT]

INSTANCES.TSV is the instance file that the sign-off's power check writes
(build/signoff/NAME/power/instances.tsv: instance, cell, internal, switching,
leakage and total power in W). Each instance falls in exactly one class, so
the classes sum to the file's total, which the script prints beside them.
With --total (the check's power_mw figure) the script fails where the file's
sum differs from it by more than 0.05 mW.

Classes: flip-flops (spare flip-flops apart), clock gates, clock tree buffers
(clkbuf_*, macro_clock_*), other buffers, inverters and delay cells, memories (RM_*),
tie cells, decap and fill, other logic. Units come from the instance name
(g_lane[n].u_lane, u_NAME); a clock tree buffer counts in the unit whose
clock net it drives (clkbuf_..._g_lane_0__u_lane... is lane 0's, ..._clk is
the top's tree of clk).

A line that does not parse ends the script with status 1.
"""
import argparse
import collections
import json
import re
import sys

CLASSES = ["flip-flops", "spare flip-flops", "clock gates", "clock tree buffers", "other buffers and inverters",
           "memories", "ties", "decap and fill", "other logic"]


def classify(name, cell):
    if cell.startswith("RM_"):
        return "memories"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_s?df|sg13g2_dll|sg13g2_dlh", cell):
        return "spare flip-flops" if name.startswith("spare") else "flip-flops"
    if name.startswith("clkbuf_") or name.startswith("macro_clock_"):
        return "clock tree buffers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "other buffers and inverters"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if re.match(r"sg13g2_(decap|fill)", cell):
        return "decap and fill"
    return "other logic"


def unit_of(name, kind):
    if kind == "clock tree buffers":
        match = re.search(r"g_lane_(\d+)__u_lane", name)
        if match:
            return f"g_lane[{match.group(1)}].u_lane"
        match = re.search(r"_(u_[a-z]+)_", name)
        if match:
            return match.group(1)
        return "top"
    match = re.match(r"^(g_lane\[\d+\]\.u_lane|u_[a-z_]+?)[./]", name)
    if match:
        return match.group(1)
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--total", type=float)
    parser.add_argument("--json")
    args = parser.parse_args()

    power = collections.defaultdict(float)
    count = collections.Counter()
    by_unit = collections.defaultdict(float)
    unit_class = collections.defaultdict(float)
    total = 0.0
    with open(args.instances) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            print("power_classes: unexpected head line: " + "\t".join(head))
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                print(f"power_classes: line {number} does not parse: {line.strip()[:120]}")
                return 1
            name, cell = fields[0], fields[1]
            watts = float(fields[-1])
            kind = classify(name, cell)
            unit = unit_of(name, kind)
            power[kind] += watts
            count[kind] += 1
            by_unit[unit] += watts
            unit_class[(unit, kind)] += watts
            total += watts
    mw = 1000.0
    print(f"{'class':30s} {'cells':>8s} {'mW':>8s}")
    for kind in CLASSES:
        print(f"{kind:30s} {count[kind]:8d} {power[kind] * mw:8.2f}")
    print(f"{'total':30s} {sum(count.values()):8d} {total * mw:8.2f}")
    print()
    print(f"{'unit':22s} {'mW':>8s} {'flops':>8s} {'tree':>8s} {'gates':>8s} {'logic':>8s}")
    for unit in sorted(by_unit):
        print(f"{unit:22s} {by_unit[unit] * mw:8.2f} "
              f"{(unit_class[(unit, 'flip-flops')]) * mw:8.2f} "
              f"{unit_class[(unit, 'clock tree buffers')] * mw:8.2f} "
              f"{unit_class[(unit, 'clock gates')] * mw:8.2f} "
              f"{(unit_class[(unit, 'other logic')] + unit_class[(unit, 'other buffers and inverters')]) * mw:8.2f}")
    if args.total is not None and abs(total * mw - args.total) > 0.05:
        print(f"power_classes: the instances sum to {total * mw:.2f} mW, the check reports {args.total:.2f} mW")
        return 1
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"total_mw": total * mw,
                       "classes": {k: {"cells": count[k], "mw": power[k] * mw} for k in CLASSES},
                       "units": {u: by_unit[u] * mw for u in sorted(by_unit)}}, out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
