#!/usr/bin/env python3
"""Write a damaged copy of the netlist or of the chain report, for the scan
shift simulation to fail on.

break_chain.py swap-si NETLIST OUT [--chain N --at I --to J]
    swaps the SCD (scan input) connections of flops I and J of chain N, as
    the chain report lists them (default chain 0, flops 10 and 20)
break_chain.py drop-flop CHAINS OUT [--chain N --at I]
    leaves flop I of chain N out of the report (default chain 0, flop 10)
break_chain.py swap-order CHAINS OUT [--chain N --at I --to J]
    swaps the lines of flops I and J of chain N in the report, so that its
    order no longer matches the netlist (default chain 0, flops 10 and 20)

swap-si also needs --chains, the report that names the flops. The copy goes
to OUT, which should lie in the build folder.
"""

import argparse
import re
import sys
from pathlib import Path


def chain_flops(path, chain):
    names = []
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and int(fields[0]) == chain:
            names.append(fields[1].strip().replace("\\", ""))
    return names


def swap_si(args):
    names = chain_flops(args.chains, args.chain)
    if max(args.at, args.to) >= len(names):
        sys.exit(f"break_chain: chain {args.chain} has {len(names)} flops")
    text = Path(args.source).read_text()
    spans = []
    for position in (args.at, args.to):
        name = names[position]
        found = re.compile(r"\s\\" + re.escape(name) + r"\s+\(").search(text)
        if not found:
            sys.exit(f"break_chain: no instance {name} in {args.source}")
        start = found.start()
        end = text.index(");", start)
        match = re.compile(r"\.SCD\((\\\S+ |[^()\s]+)\)").search(text, start, end)
        if not match:
            sys.exit(f"break_chain: {name} has no SCD connection")
        spans.append((match.start(1), match.end(1), match.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(args.out).write_text(text)
    print(f"break_chain: {args.out}: SCD of chain {args.chain} flops {args.at} ({names[args.at]}) "
          f"and {args.to} ({names[args.to]}) swapped")


def drop_flop(args):
    lines = Path(args.source).read_text().splitlines(keepends=True)
    seen = -1
    for index, line in enumerate(lines):
        fields = line.split(None, 1)
        if len(fields) == 2 and int(fields[0]) == args.chain:
            seen += 1
            if seen == args.at:
                del lines[index]
                Path(args.out).write_text("".join(lines))
                print(f"break_chain: {args.out}: flop {args.at} of chain {args.chain} "
                      f"({fields[1].strip()}) left out")
                return
    sys.exit(f"break_chain: chain {args.chain} has no flop {args.at}")


def swap_order(args):
    lines = Path(args.source).read_text().splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines)
            if len(line.split(None, 1)) == 2 and int(line.split(None, 1)[0]) == args.chain]
    if max(args.at, args.to) >= len(rows):
        sys.exit(f"break_chain: chain {args.chain} has {len(rows)} flops")
    a, b = rows[args.at], rows[args.to]
    lines[a], lines[b] = lines[b], lines[a]
    Path(args.out).write_text("".join(lines))
    print(f"break_chain: {args.out}: flops {args.at} and {args.to} of chain {args.chain} swapped in the report")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["swap-si", "drop-flop", "swap-order"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--chains", help="chain report (swap-si)")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--at", type=int, default=10)
    parser.add_argument("--to", type=int, default=20)
    args = parser.parse_args()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    if args.mode == "swap-si":
        if not args.chains:
            sys.exit("break_chain: swap-si needs --chains")
        swap_si(args)
    elif args.mode == "drop-flop":
        drop_flop(args)
    else:
        swap_order(args)


if __name__ == "__main__":
    main()
