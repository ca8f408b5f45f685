# trch_mux spare-cell groups

import argparse
import csv
import os
import re

import numpy

from layout_data import CheckError, finish, flow_settings, kit_lefs, master_of, read_def, read_lefs, run

# The specification's share, given to the half percent, and its distance to a group
SHARE_TARGET = 1.5
SHARE_TOLERANCE = 0.25
DISTANCE_LIMIT = 150.0

SPARE_CELL = re.compile(r"spare_(\d+_\d+)_\d+$")
SPARE_TIE = re.compile(r"spare_(\d+_\d+)_tie_(low|high)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--map", required=True, help="the spare-cell map of the spare stage")
    arguments = parser.parse_args()
    failures = 0
    checks = 0

    def check(ok, text):
        nonlocal failures, checks
        checks += 1
        failures += 0 if ok else 1
        print(f"{'pass' if ok else 'FAIL'}: {text}")

    # Read the map, the kit and the layout
    if not os.path.isfile(arguments.map):
        raise CheckError(f"missing spare-cell map {arguments.map}")
    rows = list(csv.DictReader(open(arguments.map)))
    if not rows or not {"group", "cell", "master", "x_um", "y_um"} <= set(rows[0]):
        raise CheckError(f"{arguments.map} has no rows of group, cell, master, x_um, y_um")
    settings = flow_settings(["spare_pins_high", "spare_pins_clock", "tie_low_cell", "tie_high_cell"])
    tie_low = settings["tie_low_cell"][0]
    tie_high = settings["tie_high_cell"][0]
    masters, _ = read_lefs(kit_lefs())
    print(f"spares: reading {arguments.def_file}")
    design = read_def(arguments.def_file,
                      lambda name, connections: any(inst.startswith("spare_") for inst, _ in connections))
    components = design["components"]
    units = design["units"]

    # Compare the map with the layout
    mapped = {row["cell"]: row for row in rows}
    missing = [cell for cell in mapped if cell not in components]
    renamed = [cell for cell in mapped if cell in components and components[cell][0] != mapped[cell]["master"]]
    moved = []
    for cell, row in mapped.items():
        if cell not in components or components[cell][2] is None:
            continue
        shift = max(abs(components[cell][2] / units - float(row["x_um"])), abs(components[cell][3] / units - float(row["y_um"])))
        if shift > 0.005:
            moved.append((shift, cell))
    unmapped = [name for name in components if SPARE_CELL.match(name) and name not in mapped]
    check(not missing and not renamed and not unmapped,
          f"{len(mapped)} cells of the map in the layout ({len(missing)} missing, {len(renamed)} of another master, "
          f"{len(unmapped)} spare cells not in the map)")
    detail = f", farthest {max(moved)[1]} by {max(moved)[0]:.2f} um" if moved else ""
    check(not moved, f"the map gives the layout's location of every spare cell ({len(moved)} moved{detail})")

    # Sort the instances
    logic = []
    ties = 0
    for name, (master_name, status, x, y, _) in components.items():
        master = master_of(masters, master_name)
        kind = master["class"]
        if kind.startswith("BLOCK") or kind.startswith("CORE SPACER") or kind.startswith("CORE ANTENNACELL"):
            continue
        if name in mapped or SPARE_TIE.match(name):
            continue
        if master_name in (tie_low, tie_high):
            ties += 1
            continue
        if x is None:
            raise CheckError(f"{name} is not placed")
        logic.append((name, (x + master["width"] * units / 2) / units, (y + master["height"] * units / 2) / units))
    print(f"spares: {len(logic)} logic instances (diodes, ties, decap and fill aside, {ties} ties)")

    # Find the spare cells that an ECO has taken into use
    for net, connections in design["nets"].items():
        unknown = [inst for inst, _ in connections if inst != "PIN" and inst not in components]
        if unknown:
            raise CheckError(f"net {net} connects {unknown[0]}, which is no component")
    used = set()
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in mapped and masters[components[inst][0]]["pins"].get(pin, ["INPUT"])[0] == "OUTPUT":
                if len(connections) > 1:
                    used.add(inst)
    spares = [cell for cell in mapped if cell in components and cell not in used]
    groups = {}
    for cell in spares:
        groups.setdefault(mapped[cell]["group"], []).append(cell)
    sizes = sorted(len(cells) for cells in groups.values())
    print(f"spares: {len(spares)} free spare cells in {len(groups)} groups of {sizes[0] if sizes else 0} to "
          f"{sizes[-1] if sizes else 0}, {len(used)} taken into use")
    share = 100.0 * len(spares) / len(logic)
    check(abs(share - SHARE_TARGET) <= SHARE_TOLERANCE,
          f"spare cells {share:.2f}% of the logic instances against {SHARE_TARGET}% +- {SHARE_TOLERANCE} point")

    # Measure from each logic cell's centre to the centre of the nearest group
    if not groups:
        raise CheckError("no free spare cells in the layout")
    centres = []
    names = sorted(groups)
    for group in names:
        boxes = []
        for cell in groups[group]:
            master_name, _, x, y, _ = components[cell]
            master = masters[master_name]
            boxes.append((x / units, y / units, x / units + master["width"], y / units + master["height"]))
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    centres = numpy.array(centres)
    points = numpy.array([(x, y) for _, x, y in logic])
    nearest = numpy.empty(len(points))
    nearest_group = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        block = points[start:start + 8192]
        distance = numpy.hypot(block[:, None, 0] - centres[None, :, 0], block[:, None, 1] - centres[None, :, 1])
        nearest[start:start + 8192] = distance.min(axis=1)
        nearest_group[start:start + 8192] = distance.argmin(axis=1)
    farthest = int(nearest.argmax())
    over = int((nearest > DISTANCE_LIMIT).sum())
    check(over == 0, f"farthest logic cell {logic[farthest][0]} at {nearest[farthest]:.1f} um from group "
          f"{names[nearest_group[farthest]]}, limit {DISTANCE_LIMIT:.0f} um ({over} cells beyond)")

    # Check that every input of a free spare cell is held by a tie cell of its level
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        drivers[net] = []
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                drivers[net].append(("PIN", pin, None))
            elif masters[components[inst][0]]["pins"].get(pin, ["INPUT"])[0] == "OUTPUT":
                drivers[net].append((inst, pin, components[inst][0]))
    faults = []
    inputs = 0
    for cell in spares:
        master_name = components[cell][0]
        for pin, (direction, use) in masters[master_name]["pins"].items():
            if direction != "INPUT" or use not in ("SIGNAL", "CLOCK"):
                continue
            inputs += 1
            net = pin_nets.get((cell, pin))
            sources = drivers.get(net, [])
            if net is None or not sources:
                faults.append(f"{cell}/{pin} floats")
            elif pin in settings["spare_pins_clock"]:
                continue
            elif len(sources) != 1 or sources[0][2] not in (tie_low, tie_high):
                faults.append(f"{cell}/{pin} is driven by {' '.join(f'{inst}/{name}' for inst, name, _ in sources)}")
            elif sources[0][2] != (tie_high if pin in settings["spare_pins_high"] else tie_low):
                faults.append(f"{cell}/{pin} is tied to {sources[0][2]}")
    for fault in faults[:10]:
        print(f"  {fault}")
    check(not faults, f"{inputs} inputs of free spare cells tied or clocked ({len(faults)} floating, driven by logic "
          f"or tied to the wrong level)")
    return finish(failures, checks)


if __name__ == "__main__":
    run(main)
