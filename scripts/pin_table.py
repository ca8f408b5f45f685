# Pin, tap and macro tables of the integration guide from the final DEF

import argparse
import re
import sys

from layout_data import CheckError, flow_settings, read_lefs

FUNCTIONS = {
    "clk": "data-path clock, 122.88 MHz",
    "rst_n": "reset of the clk domain, active low",
    "s_axis_tdata": "ingress word",
    "s_axis_tvalid": "ingress word valid",
    "s_axis_tlast": "last word of a packet",
    "s_axis_tready": "ingress accepts a word",
    "eg_req": "slot request",
    "eg_req_cell": "cell of the request",
    "eg_req_slot": "slot of the request",
    "eg_req_cfn": "CFN of the frame on air",
    "eg_valid": "egress word valid",
    "eg_first": "first word of a slot",
    "eg_last": "last word of a slot",
    "eg_data": "channel bits and DTX marks",
    "eg_tfci": "TFCI codeword",
    "eg_error": "slot not built",
    "jtag_tck": "test clock, 25 MHz",
    "jtag_tms": "test mode select",
    "jtag_tdi": "test data in",
    "jtag_trst_n": "TAP reset, active low",
    "jtag_tdo": "test data out",
    "jtag_tdo_en": "jtag_tdo is driven",
    "jtag_bsr_tdo": "boundary register serial output",
    "jtag_bsr_capture": "boundary register capture",
    "jtag_bsr_shift": "boundary register shift",
    "jtag_bsr_update": "boundary register update",
    "jtag_bsr_mode": "boundary register drives the pads",
    "scan_en": "scan shift enable",
    "scan_mode": "scan test mode",
    "scan_in": "scan chain inputs",
    "scan_out": "scan chain outputs",
}
EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_layout(path):
    """Die, pins with their ports, TopMetal1 straps and placed macros of the DEF."""
    pins, straps, macros = [], [], []
    die = scale = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("PINS", "SPECIALNETS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                statement += line
                if line.rstrip().endswith(";"):
                    pins.append(statement)
                    statement = ""
            elif section == "SPECIALNETS":
                for width, x1, y1, x2, y2 in re.findall(
                        r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line):
                    straps.append((int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "COMPONENTS" and "RM_IHPSG13_" in line:
                found = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found:
                    raise CheckError(f"{path}: cannot read the macro line '{line.strip()}'")
                macros.append(found.groups())
    if scale is None or die is None or not pins:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    return scale, die, pins, straps, macros


def parse_pin(statement, scale):
    head = re.match(r"\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\S+)(?: \+ USE (\S+))?", statement, re.S)
    if not head:
        raise CheckError(f"cannot read the pin '{statement.strip()[:80]}'")
    ports = []
    for layer, x1, y1, x2, y2, x, y, orient in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
            statement):
        if orient != "N":
            raise CheckError(f"pin {head.group(1)} has orientation {orient}, which the table does not turn")
        box = [(int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale, (int(x) + int(x2)) / scale, (int(y) + int(y2)) / scale]
        ports.append((layer, box))
    if not ports:
        raise CheckError(f"pin {head.group(1)} has no placed port")
    return head.group(1), DIRECTIONS.get(head.group(3), head.group(3)), head.group(4) or "SIGNAL", ports


def edge_of(box, width, height):
    gaps = {"west": box[0], "south": box[1], "east": width - box[2], "north": height - box[3]}
    return min(gaps, key=gaps.get)


def table(rows, header, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out-dir", required=True, help="the folder of the integration guide")
    arguments = parser.parse_args()

    # Read the layout and the macro outlines
    print(f"pin table: reading {arguments.def_file}")
    scale, die, statements, straps, macros = read_layout(arguments.def_file)
    if die[:2] != [0, 0]:
        raise CheckError("the die does not start at the origin")
    width, height = die[2] / scale, die[3] / scale
    masters, _ = read_lefs(flow_settings(["macro_lefs"])["macro_lefs"])

    # Sort the signal pins by edge and run buses together along it
    signals = {edge: [] for edge in EDGES}
    supplies = []
    for statement in statements:
        name, direction, use, ports = parse_pin(statement, scale)
        if use in ("POWER", "GROUND"):
            supplies.extend((name, layer, box) for layer, box in ports)
            continue
        if len(ports) != 1:
            raise CheckError(f"signal pin {name} has {len(ports)} ports")
        layer, box = ports[0]
        edge = edge_of(box, width, height)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        base, index = re.match(r"([^\[]+)(?:\[(\d+)\])?$", name).groups()
        if base not in FUNCTIONS:
            raise CheckError(f"pin {name} has no function in the table")
        signals[edge].append((along, base, index, direction, layer, box))
    pin_rows = []
    for edge in EDGES:
        runs = []
        for pin in sorted(signals[edge]):
            if runs and runs[-1][0][1] == pin[1] and pin[2] is not None:
                runs[-1].append(pin)
            else:
                runs.append([pin])
        for run in runs:
            first, last = run[0], run[-1]
            name = first[1] if first[2] is None else f"{first[1]}[{first[2]}:{last[2]}]" if len(run) > 1 \
                else f"{first[1]}[{first[2]}]"
            layers = sorted({pin[4] for pin in run})
            position = f"{first[0]:.2f}" if len(run) == 1 else f"{first[0]:.2f} to {last[0]:.2f}"
            pin_rows.append([edge, f"``{name}``", first[3], ", ".join(layers), position, FUNCTIONS[first[1]]])
    count = sum(len(pins) for pins in signals.values())
    print(f"pin table: {count} signal pins, {len(supplies)} supply ports, {len(straps)} TopMetal1 straps, "
          f"{len(macros)} macros")

    # Find the TopMetal1 strap under each supply tap
    tap_rows = []
    for name, layer, box in sorted(supplies, key=lambda item: (item[0], item[2][0])):
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        under = [strap for strap in straps if strap[1] == strap[3] and abs(strap[1] / scale - centre_x) < 0.001]
        if layer != "TopMetal1" or not under:
            raise CheckError(f"supply port {name} at ({centre_x:.2f}, {centre_y:.2f}) is on {layer} with no strap under it")
        edge = edge_of(box, width, height)
        tap_rows.append([f"``{name}``", edge, f"{centre_x:.2f}, {centre_y:.2f}",
                         f"{box[0]:.2f} to {box[2]:.2f}", f"{box[1]:.2f} to {box[3]:.2f}", f"{under[0][0] / scale:.1f}"])

    # List the macros with their outlines
    macro_rows = []
    for instance, master, x, y, orient in sorted(macros, key=lambda item: (int(item[3]), int(item[2]))):
        size = masters.get(master)
        if size is None:
            raise CheckError(f"no LEF outline for {master}")
        x_um, y_um = int(x) / scale, int(y) / scale
        macro_rows.append([f"``{instance.replace(chr(92), '')}``", master, f"{x_um:.2f}, {y_um:.2f}",
                           f"{x_um + size['width']:.2f}, {y_um + size['height']:.2f}", orient])

    # Write one included file a table
    note = (f".. This file is generated by scripts/pin_table.py from {arguments.def_file}\n"
            ".. (make pin-table). Change the script, not this file.\n\n")
    outputs = {
        "integration_pins.rst": f"The die is {width:.2f} by {height:.2f} um with its origin at the lower left "
        f"corner. It has {count} signal pins and {len(supplies)} supply pins.\n\n"
        + table(pin_rows, ["edge", "pins", "dir", "layer", "position along the edge (um)", "function"],
                [8, 24, 6, 9, 20, 33]),
        "integration_taps.rst": table(tap_rows, ["net", "edge", "tap centre (um)", "x (um)", "y (um)",
                                                 "strap width (um)"]),
        "integration_macros.rst": table(macro_rows, ["instance", "macro", "lower left (um)", "upper right (um)",
                                                     "orientation"]),
    }
    for name, text in outputs.items():
        path = f"{arguments.out_dir}/{name}"
        with open(path, "w") as handle:
            handle.write(note + text)
        print(f"pin table: wrote {path}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"pin table: FAIL: {error}")
        sys.exit(1)
