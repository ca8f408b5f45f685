#!/usr/bin/env python3
"""Load-enable banks of a flat gate netlist.

scripts/enable_banks.py NETLIST [--counts FILE --flat FILE] [--json OUT]

A load-enable register is a flip-flop whose D pin is driven by a two-input
multiplexer (sg13g2_mux2_*) with the flip-flop's own Q on one data input:
the register holds its value while the select does not load it. A bank is
the set of such registers that share one select net, one select polarity and
one clock net. The script prints the number of flip-flops, of load-enable
registers and of banks, a histogram of registers per bank, and the largest
banks with their unit. A register behind a clock gate of the kit
(sg13g2_slgcp_1, sg13g2_lgcp_1) that synthesis inferred belongs to the bank
of the gate's enable net (GATE), so the banks of a netlist with inferred
gates are its enables; the unit gates of the RTL (u_cg.u_cell, and the
lanes' memory gates u_cg_mem.u_cell) are listed apart. A register's clock is
followed up through buffers and inverters, so the netlist may hold a clock
tree.

With --activity (the activity file that the sign-off's power check
writes, build/signoff/NAME/activity/activity.tcl: toggle rate and duty of
each net), each bank's share of active cycles is the toggle rate of its
gates' GCLK pins over the toggle rate of clk, averaged over its registers.

Every instance line of the netlist must parse; a line that does not, or a
netlist with no flip-flop, ends the script with status 1.
"""
import argparse
import collections
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?df\w*|dlh\w*)$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
RTL_GATE = re.compile(r"(^|\.)u_cg(_mem)?\.u_cell$")
INST = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$:]+|\{[^}]*\}|1'b[01]|)\s*\)")


def read_instances(path):
    """Yield (cell, name, {pin: net}) for each cell instance of a flat netlist."""
    text = open(path).read()
    body = text.split("\n")
    statement = []
    inside = False
    for line in body:
        stripped = line.strip()
        if not inside:
            if re.match(r"^(sg13g2_\w+|RM_\w+)\s", stripped):
                inside = True
                statement = [line]
            else:
                continue
        else:
            statement.append(line)
        if inside and stripped.endswith(";"):
            inside = False
            joined = " ".join(s.strip() for s in statement)
            match = INST.match(joined)
            if not match:
                raise ValueError("unparsed instance: " + joined[:200])
            cell, name, pins = match.groups()
            nets = {}
            for pin, net in PIN.findall(pins):
                nets[pin] = net.strip()
            yield cell, name.strip().lstrip("\\"), nets


def unit_of(name):
    match = re.match(r"^(g_lane\[\d+\]\.u_lane|u_\w+)", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--json")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--activity")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    driver = {}
    flops = []
    gates = {}
    gates_by_name = {}
    try:
        instances = list(read_instances(args.netlist))
    except (OSError, ValueError) as error:
        print(f"enable_banks: {error}")
        return 1
    for cell, name, nets in instances:
        for pin, net in nets.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
                driver[net] = (cell, name, nets)
        if FLOP.match(cell):
            flops.append((cell, name, nets))
        if GATE.match(cell):
            gates[nets.get("GCLK")] = (name, nets)
            gates_by_name[name] = nets
    if not flops:
        print("enable_banks: no flip-flop in " + args.netlist)
        return 1

    banks = collections.defaultdict(list)
    per_gate = collections.defaultdict(list)
    rtl_gated = collections.defaultdict(list)
    plain = 0
    gated = 0
    def clock_root(net):
        """Follow a clock net up through buffers and inverters to a gate's GCLK or a port."""
        seen = 0
        while net in driver and seen < 64:
            cell, _, pins = driver[net]
            if GATE.match(cell) or not re.match(r"sg13g2_(buf|inv)_", cell):
                break
            net = pins.get("A")
            seen += 1
        return net

    def enable_root(net):
        """Follow an enable net up through the buffers that layout repair put on it."""
        seen = 0
        while net in driver and seen < 64:
            cell, _, pins = driver[net]
            if not re.match(r"sg13g2_buf_", cell):
                break
            net = pins.get("A")
            seen += 1
        return net

    for cell, name, nets in flops:
        clock = clock_root(nets.get("CLK", ""))
        q = nets.get("Q", "")
        d = nets.get("D", "")
        if clock in gates:
            gated += 1
            gate_name, gate_nets = gates[clock]
            if RTL_GATE.search(gate_name):
                rtl_gated[gate_name].append(name)
            else:
                banks[(enable_root(gate_nets.get("GATE")), "gate", "")].append(name)
                per_gate[gate_name].append(name)
            continue
        src = driver.get(d)
        if src and MUX.match(src[0]):
            mux = src[2]
            if mux.get("A0") == q:
                banks[(mux.get("S"), "high", clock)].append(name)
                continue
            if mux.get("A1") == q:
                banks[(mux.get("S"), "low", clock)].append(name)
                continue
        plain += 1

    sizes = sorted((len(v) for v in banks.values()), reverse=True)
    enabled = sum(sizes)
    edges = [1, 2, 4, 8, 16, 32, 64, 128, 256, 100000]
    histogram = []
    for low, high in zip(edges, edges[1:]):
        inside = [s for s in sizes if low <= s < high]
        histogram.append({"from": low, "below": high, "banks": len(inside), "registers": sum(inside)})

    print(f"flip-flops {len(flops)}, behind a kit clock gate {gated}")
    print("behind the RTL's unit gates (u_cg and u_cg_mem, registers with no gate of their own): "
          + ", ".join(f"{k.rsplit('.', 1)[0]} {len(v)}" for k, v in sorted(rtl_gated.items())))
    if per_gate:
        gate_sizes = collections.Counter(len(v) for v in per_gate.values())
        print(f"inferred gates {len(per_gate)}, registers a gate: "
              + ", ".join(f"{k}: {gate_sizes[k]}" for k in sorted(gate_sizes)))
    print(f"load-enable registers {enabled} in {len(banks)} banks; other flip-flops {plain}")
    print("registers a bank   banks   registers")
    for row in histogram:
        label = f"{row['from']}-{row['below'] - 1}" if row["below"] < 100000 else f"{row['from']}+"
        print(f"{label:>16} {row['banks']:7d} {row['registers']:11d}")
    share = {}
    if args.activity:
        rates = {}
        line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        # The file is a Tcl script: the rates come first, one `set` a net, then the code that applies them.
        # A rate written anywhere but in that first block is an error.
        with open(args.activity) as handle:
            in_rates = True
            for line in handle:
                match = line_re.match(line.strip())
                if match and in_rates:
                    rates[match.group(1)] = float(match.group(2))
                elif "::so::activity(" in line and line.strip().startswith("set "):
                    print("enable_banks: unparsed activity line: " + line.strip()[:120])
                    return 1
                else:
                    in_rates = False
        if not rates:
            print("enable_banks: no rate in " + args.activity)
            return 1
        if args.clock not in rates:
            print(f"enable_banks: no activity for {args.clock}")
            return 1
        full = rates[args.clock]
        gate_of = {}
        for gclk, (gate_name, gate_nets) in gates.items():
            gate_of[gate_name] = gclk
        missing = 0
        per_bank_gates = collections.defaultdict(list)
        for gate_name, regs in per_gate.items():
            per_bank_gates[enable_root(gates_by_name[gate_name].get("GATE"))].append((gate_name, len(regs)))
        for select, members in per_bank_gates.items():
            total = 0.0
            count_regs = 0
            for gate_name, size in members:
                # Rates are kept by pin, instance.pin, with the Tcl escapes of the file
                key = gate_name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$") + ".GCLK"
                if key not in rates:
                    missing += 1
                    continue
                total += rates[key] / full * size
                count_regs += size
            share[select] = total / count_regs if count_regs else None
        if missing:
            print(f"enable_banks: {missing} gated clock nets have no activity")
            return 1
        every = [(share[s], len(banks[(s, "gate", "")])) for s in share if share[s] is not None]
        active = sum(a * n for a, n in every) / sum(n for a, n in every)
        print(f"gated registers clocked in {100 * active:.1f}% of the cycles, by the activity of their gates")
    largest = sorted(banks.items(), key=lambda kv: -len(kv[1]))[: args.top]
    print(f"largest {len(largest)} banks: registers, unit, kind, share of active cycles, enable net, first register")
    for (select, polarity, clock), names in largest:
        units = collections.Counter(unit_of(n) for n in names)
        unit = ",".join(u for u, _ in units.most_common(2))
        active = share.get(select)
        active = f"{100 * active:5.1f}%" if active is not None else "     -"
        print(f"{len(names):6d} {unit:22s} {polarity:4s} {active} {select} {names[0]}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({
                "flops": len(flops), "gated": gated, "enabled": enabled, "banks": len(banks),
                "plain": plain, "histogram": histogram,
                "largest": [{"size": len(n), "select": k[0], "polarity": k[1], "clock": k[2],
                             "registers": n} for k, n in largest],
            }, out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
