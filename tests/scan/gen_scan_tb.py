#!/usr/bin/env python3
"""Write the chain data of the scan shift testbench.

gen_scan_tb.py --netlist NETLIST --chains SCAN_CHAINS.RPT --out DIR

Reads the chain report (one line a flop: chain index, instance name, in
chain order from scan_in) and the flat netlist, and writes into DIR:

  scan_chains.svh   lengths, clocks and flop names of every chain, and the
                    Q pin of every flop as scan_q[chain][position], included
                    by tests/scan/scan_shift_tb.sv
  scan_chains.txt   a summary: each chain's length, clock and its
                    falling-edge flops

The clock of each flop is traced in the netlist from its CLK pin back to a
port through buffers, inverters and clock gates, as flow/scan_stitch.tcl
does, so that the testbench shifts each chain on its own clock. The script
fails if a chain of the report names a flop that the netlist lacks, mixes
clocks, or has a rising-edge flop ahead of a falling-edge one.
"""

import argparse
import re
import sys
from pathlib import Path

# One cell instance: master, name (plain or escaped), connections
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def net_key(text):
    """A net's name without the escape and the closing space."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def parse_netlist(path):
    text = Path(path).read_text()
    ports = set()
    for high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    instances = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net_key(net) for pin, net in CONNECTION.findall(body) if net}
        name = net_key(name)
        instances[name] = (master, pins)
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
    return ports, instances, drivers


def clock_source(net, ports, drivers, seen=None):
    """The port that drives a clock net and whether it arrives inverted."""
    seen = seen or set()
    inverted = False
    while net not in ports:
        if net in seen or net not in drivers:
            return None, inverted
        seen.add(net)
        master, pins = drivers[net]
        if master.startswith("sg13g2_slgcp_") or master.startswith("sg13g2_lgcp_"):
            net = pins["CLK"]
        elif re.match(r"sg13g2_(buf|dlygate\w*)_", master):
            net = pins["A"]
        elif master.startswith("sg13g2_inv_"):
            net = pins["A"]
            inverted = not inverted
        else:
            return None, inverted
    return net, inverted


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"gen_scan_tb: {path}:{number}: not 'index name': {line!r}")
        # The report writes the database name, with the brackets escaped
        chains.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"gen_scan_tb: {path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances, drivers = parse_netlist(args.netlist)
    chains = read_chains(args.chains)
    clock_ports = ["clk", "jtag_tck"]
    errors = []
    clocks = []
    falling = []
    seen = {}
    for index, chain in enumerate(chains):
        chain_clocks = set()
        edges = []
        for position, name in enumerate(chain):
            if name in seen:
                errors.append(f"chain {index}: {name} is also flop {seen[name][1]} of chain {seen[name][0]}")
            seen[name] = (index, position)
            if name not in instances:
                errors.append(f"chain {index}: flop {position} {name} is not in the netlist")
                continue
            master, pins = instances[name]
            if "SCD" not in pins or "Q" not in pins:
                errors.append(f"chain {index}: {name} is a {master}, not a scan flop with Q")
                continue
            port, inverted = clock_source(pins["CLK"], ports, drivers)
            if port not in clock_ports:
                errors.append(f"chain {index}: the clock of {name} comes from no clock port")
                continue
            chain_clocks.add(port)
            edges.append(inverted)
        if len(chain_clocks) != 1:
            errors.append(f"chain {index}: flops on clocks {sorted(chain_clocks)}")
            clocks.append(clock_ports[0])
        else:
            clocks.append(chain_clocks.pop())
        if any(edges[i] and not edges[i - 1] for i in range(1, len(edges))):
            errors.append(f"chain {index}: a falling-edge flop stands behind a rising-edge one")
        falling.append([chain[i] for i, edge in enumerate(edges) if edge])
    if errors:
        for error in errors[:20]:
            print(f"gen_scan_tb: {error}", file=sys.stderr)
        sys.exit(f"gen_scan_tb: {len(errors)} faults in the chain report")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    longest = max(len(chain) for chain in chains)
    lines = [
        f"// Written by tests/scan/gen_scan_tb.py from {args.chains} and {args.netlist}",
        f"localparam int SCAN_CHAINS = {len(chains)};",
        f"localparam int SCAN_MAX_LEN = {longest};",
        "localparam int SCAN_LEN [SCAN_CHAINS] = '{" + ", ".join(str(len(c)) for c in chains) + "};",
        "// 0: clk, 1: jtag_tck",
        "localparam int SCAN_CLOCK [SCAN_CHAINS] = '{" + ", ".join(str(clock_ports.index(c)) for c in clocks) + "};",
        "localparam int SCAN_FALLING [SCAN_CHAINS] = '{" + ", ".join(str(len(f)) for f in falling) + "};",
        "string scan_name [SCAN_CHAINS][SCAN_MAX_LEN];",
        "wire [SCAN_MAX_LEN-1:0] scan_q [SCAN_CHAINS];",
        "initial begin",
    ]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            lines.append(f"  scan_name[{index}][{position}] = {sv_string(name)};")
    lines.append("end")
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            lines.append(f"assign scan_q[{index}][{position}] = dut.\\{name} .Q;")
        if len(chain) < longest:
            lines.append(f"assign scan_q[{index}][SCAN_MAX_LEN-1:{len(chain)}] = '0;")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    summary = [f"chains from {args.chains}, netlist {args.netlist}"]
    for index, chain in enumerate(chains):
        summary.append(f"chain {index}: {len(chain)} flops on {clocks[index]}, {len(falling[index])} falling-edge")
        summary.extend(f"  falling-edge flop {position}: {name}" for position, name in enumerate(falling[index]))
    (out / "scan_chains.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if not line.startswith("  ")))
    for index in range(len(chains)):
        for name in falling[index]:
            print(f"  chain {index} falling-edge: {name}")


if __name__ == "__main__":
    main()
