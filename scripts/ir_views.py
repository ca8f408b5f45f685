# trch_mux IR-drop summary and drop maps

import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

SUPPLY_V = 1.2
RAILS = ("VDD", "VSS")

# The specification's limit at 1.25 times the workload's power
LIMIT_PCT = 2.0
POWER_FACTOR = 1.25

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

PIXEL_UM = 6.0


class InputError(Exception):
    pass


def die_area(def_file):
    if not os.path.isfile(def_file):
        raise InputError(f"no DEF at {def_file}")
    with open(def_file) as handle:
        head = handle.read(65536)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not units or not die:
        raise InputError(f"{def_file}: no UNITS or DIEAREA line near the top")
    scale = int(units.group(1))
    return [int(value) / scale for value in die.groups()]


def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"no sign-off report at {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") in (None, "not run"):
        raise InputError(f"{path}: the power check did not run")
    figures = {}
    for name in POWER_FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or math.isnan(value):
            raise InputError(f"{path}: no figure {name} in the power check")
        figures[name] = value
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        raise InputError(f"{path}: no total line in the power check")
    run = re.search(r"on the run (.+?), mode (\S+), corner ([^\s,]+)", total[0])
    if not run:
        raise InputError(f"{path}: cannot read the run from '{total[0]}'")
    # Name the activity after its case file where the run has one, else after its test
    test = re.search(r"test=([^,\s]+)", run.group(1))
    case = re.search(r"case=([^,\s]+)", run.group(1))
    if case:
        label = os.path.splitext(os.path.basename(case.group(1)))[0]
    else:
        label = test.group(1) if test else run.group(1)
    return {"figures": figures, "run": run.group(1), "mode": run.group(2), "corner": run.group(3),
            "label": label, "inputs": report.get("inputs", {})}


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"no voltage file at {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or tuple(name.strip() for name in header) != COLUMNS:
            raise InputError(f"{path}: header {header} is not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise InputError(f"{path}:{number}: a value is not finite")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise InputError(f"{path}: no voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def colour(values):
    """Blue through green and yellow to red for values from 0 to 1."""
    stops = numpy.array([[40, 60, 160], [40, 170, 170], [120, 200, 60], [240, 210, 40], [220, 40, 30]], float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return ((1 - part) * stops[low] + part * stops[low + 1]).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, die, xs, ys, drops, worst, taps, scale_mv):
    x0, y0, x1, y1 = die
    width = int(math.ceil((x1 - x0) / PIXEL_UM))
    height = int(math.ceil((y1 - y0) / PIXEL_UM))
    columns = numpy.clip(((xs - x0) / PIXEL_UM).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - ys) / PIXEL_UM).astype(int), 0, height - 1)

    # Keep the largest drop in each pixel, grey where no pin lies
    largest = numpy.full(height * width, -1.0)
    numpy.maximum.at(largest, rows * width + columns, drops)
    largest = largest.reshape(height, width)
    image = numpy.full((height, width, 3), 200, numpy.uint8)
    filled = largest >= 0
    image[filled] = colour(largest[filled] / scale_mv)

    # Mark the taps in white and the worst point with a black cross
    for x, y in taps:
        column, row = int((x - x0) / PIXEL_UM), int((y1 - y) / PIXEL_UM)
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = 255
    column, row = int((worst[0] - x0) / PIXEL_UM), int((y1 - worst[1]) / PIXEL_UM)
    image[max(row - 8, 0):row + 9, max(column - 1, 0):column + 2] = 0
    image[max(row - 1, 0):row + 2, max(column - 8, 0):column + 9] = 0

    # Add a scale bar below the map, 0 mV at the left
    bar = numpy.repeat(colour(numpy.linspace(0.0, 1.0, width))[None, :, :], 12, axis=0)
    gap = numpy.full((4, width, 3), 255, numpy.uint8)
    write_png(path, numpy.concatenate([image, gap, bar]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off output folder with report.json and ir/")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die outline")
    parser.add_argument("--config", required=True, help="the sign-off configuration, for the tap points")
    parser.add_argument("--out", required=True, help="the views folder")
    arguments = parser.parse_args()

    # Read the power figures and the run
    report = read_report(arguments.signoff)
    label = report["label"]
    print(f"ir views: {arguments.signoff}, run {report['run']}, {report['figures']['power_mw']:.2f} mW")
    die = die_area(arguments.def_file)
    if not os.path.isfile(arguments.config):
        raise InputError(f"no sign-off configuration at {arguments.config}")
    with open(arguments.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    os.makedirs(arguments.out, exist_ok=True)

    # Find the worst drop of each rail
    rows = []
    for rail in RAILS:
        names, xs, ys, volts = read_voltages(os.path.join(arguments.signoff, "ir", f"{rail}.voltage.csv"))
        drops = 1000.0 * ((SUPPLY_V - volts) if rail == "VDD" else volts)
        if drops.min() < -1.0:
            raise InputError(f"{rail}: a pin sits {-drops.min():.2f} mV beyond the supply, so this is no {rail} rail")
        worst = int(numpy.argmax(drops))
        percent = drops[worst] / (10.0 * SUPPLY_V)
        taps = [(x, y) for layer, x, y in sources.get(rail, [])]
        if len(taps) != 5:
            raise InputError(f"{arguments.config}: {len(taps)} {rail} sources, expected 5")
        image = os.path.join(arguments.out, f"trch_mux_ir_{label}_{rail}.png")
        scale_mv = max(float(drops[worst]), 1e-3)
        drop_map(image, die, xs, ys, drops, (xs[worst], ys[worst]), taps, scale_mv)
        rows.append({
            "run": label, "rail": rail, "pins": len(drops),
            "worst_mv": f"{drops[worst]:.2f}", "worst_pct": f"{percent:.3f}",
            "mean_mv": f"{drops.mean():.2f}",
            "share_of_limit_pct": f"{100.0 * POWER_FACTOR * percent / LIMIT_PCT:.1f}",
            "instance": names[worst], "x_um": f"{xs[worst]:.2f}", "y_um": f"{ys[worst]:.2f}",
        })
        print(f"ir views: {rail} worst {drops[worst]:.2f} mV ({percent:.3f}% of {SUPPLY_V} V) at {names[worst]} "
              f"({xs[worst]:.1f}, {ys[worst]:.1f}), {len(drops)} pins, map {image}")

    # Write the table and the power figures
    recorded = report["inputs"].get(arguments.def_file, "not recorded")
    with open(arguments.def_file, "rb") as handle:
        current = hashlib.file_digest(handle, "sha256").hexdigest()
    if recorded != current:
        print(f"ir views: note that the run read another layout than {arguments.def_file} now holds")
    table = os.path.join(arguments.out, f"trch_mux_ir_{label}.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    text = os.path.join(arguments.out, f"trch_mux_ir_{label}.txt")
    with open(text, "w") as handle:
        handle.write(f"Static IR drop of trch_mux, written by scripts/ir_views.py from {arguments.signoff}\n")
        handle.write(f"run {report['run']}, mode {report['mode']}, power corner {report['corner']}\n")
        handle.write(f"layout {arguments.def_file} sha256 {recorded}")
        handle.write(" (the DEF now in place)\n\n" if recorded == current else f", the DEF now in place is {current}\n\n")
        for name, value in report["figures"].items():
            handle.write(f"{name:24s} {value:10.3f}\n")
        handle.write(f"\nshare_of_limit_pct is 1.25 times the drop against the specification's {LIMIT_PCT}% per rail.\n")
        handle.write("Each map is drawn at 6 um a pixel, north up, with the largest drop in each pixel. The bar below\n")
        handle.write("runs from 0 mV to the rail's worst drop. The taps are white and the worst point is a black cross.\n\n")
        for row in rows:
            handle.write(", ".join(f"{key} {value}" for key, value in row.items()) + "\n")
    print(f"ir views: wrote {table} and {text}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"ir views: FAIL: {error}")
        sys.exit(1)
