#!/usr/bin/env python3
"""Hold one figure of a sign-off run within a bound.

scripts/check_figure.py REPORT.JSON FIGURE [--max X] [--min X] [--label TEXT]

REPORT.JSON is the report that a sign-off run writes (build/signoff/NAME/report.json). The figure must be there
and be a number, and the run's power check must have passed where the figure is power_mw. It prints one line,
"PASS" or "FAIL" first, and exits 1 on a miss, a missing report, figure or bound, or a power check that did not
pass. make signoff uses it for the power of the BIST run, which runs with --only power,ir and so leaves the
configuration's goals out.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("figure")
    parser.add_argument("--max", type=float)
    parser.add_argument("--min", type=float)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label or args.figure
    if args.max is None and args.min is None:
        print(f"FAIL {label}: no bound given")
        return 1
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: cannot read {args.report}: {error}")
        return 1
    value = report.get("figures", {}).get(args.figure)
    if not isinstance(value, (int, float)):
        print(f"FAIL {label}: no figure {args.figure} in {args.report}")
        return 1
    if args.figure == "power_mw":
        check = report.get("checks", {}).get("power")
        if not isinstance(check, dict) or check.get("status") != "pass":
            print(f"FAIL {label}: the power check of {args.report} did not pass")
            return 1
    bounds = []
    ok = True
    if args.max is not None:
        bounds.append(f"at most {args.max:g}")
        ok = ok and value <= args.max
    if args.min is not None:
        bounds.append(f"at least {args.min:g}")
        ok = ok and value >= args.min
    print(f"{'PASS' if ok else 'FAIL'} {label}: {args.figure} = {value:.3f}, {' and '.join(bounds)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
