# trch_mux ECO patch on the spare cells

import argparse
import csv
import math
import re
import sys

from eco_hold import layer_widths, read_nets, special_wiring, split_statement
from eco_patch import read_liberty, read_netlist


# Wire model of the placement: a spare gate's delay, and what each um of wire and each load adds, slow corner
GATE_NS = 0.15
NS_PER_UM = 0.0012
NS_PER_LOAD = 0.03
# The nets that the patch taps are driven by the base design's cells
TAP_NS_PER_UM = 0.0012
CRITICAL_WEIGHT = 20.0
CRITICAL_SPREAD_NS = 0.3
# Clearance around a spare that keeps clock wiring, with its non-default spacing, off its pins, um
CLEARANCE = 0.6


def log(text):
    print(f"eco spares: {text}", flush=True)


def patch_net(net):
    return "eco1_" + re.sub(r"\W", "_", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed design")
    parser.add_argument("--map", required=True, help="spare-cell map of the spare stage")
    parser.add_argument("--patch", required=True, help="the patch mapped onto the spare types")
    parser.add_argument("--cuts", required=True, help="connections of the patch to the routed design")
    parser.add_argument("--out", required=True, help="connections for the router's database")
    parser.add_argument("--report", required=True, help="table of the spares taken")
    parser.add_argument("--timing", required=True, help="arrivals at the tapped nets, required times at the registers")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    _, base = read_netlist(arguments.base)
    _, patch = read_netlist(arguments.patch)

    # Read the places of the routed design's cells
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    place = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components,
                                         re.M):
        place[name.replace("\\", "")] = (int(x) / units, int(y) / units)

    # Find the spare cells still free: every input on a tie net of its group
    driver = {}
    for name, (master, pins) in base.items():
        for pin, net in pins.items():
            if library.get(master) and library[master]["pins"].get(pin, ("input",))[0] == "output":
                driver[net] = name
    spares = {}
    for row in csv.DictReader(open(arguments.map)):
        name = row["cell"]
        master, pins = base[name]
        inputs = [net for pin, net in pins.items() if library[master]["pins"][pin][0] == "input"]
        if all(net.startswith(f"spare_{row['group']}_") for net in inputs):
            spares[name] = (row["master"], float(row["x_um"]), float(row["y_um"]))
    log(f"{len(spares)} spare cells free")

    # Read the base design's arrival at each tapped net and required time at each changed register
    timing = {}
    for line in open(arguments.timing):
        kind, name, value = line.split()
        timing[name] = float(value)

    # Leave out the spares under a clock net's Metal1 or Metal2, since routing to their pins would move the clock
    sizes = {}
    for path in arguments.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    widths = layer_widths(arguments.lef)
    _, _, nets = read_nets(arguments.def_file)
    clock_boxes = []
    for name, statement in nets.items():
        connections, wiring = split_statement(statement)
        if "+ USE CLOCK" in connections and wiring:
            boxes = []
            special_wiring(wiring, widths, boxes)
            clock_boxes += [(left / units, bottom / units, right / units, top / units)
                            for layer, left, bottom, right, top in boxes if layer in ("Metal1", "Metal2")]
    covered = []
    for name, (master, x, y) in spares.items():
        width, height = sizes[master]
        if any(left <= x + width + CLEARANCE and right >= x - CLEARANCE and bottom <= y + height + CLEARANCE and
               top >= y - CLEARANCE for left, bottom, right, top in clock_boxes):
            covered.append(name)
    for name in covered:
        del spares[name]
    log(f"{len(covered)} free spares under clock wiring left out, {len(spares)} to choose from")

    # Anchor the patch's ports where the routed design drives or reads them
    anchors = {}
    ports = {}
    for line in open(arguments.cuts):
        words = line.split()
        if words[0] == "input":
            ports[words[1]] = ("net", words[2])
            source = driver.get(words[2])
            if source is None or source not in place:
                raise SystemExit(f"eco spares: net {words[2]} has no placed driver")
            anchors[words[1]] = place[source]
        else:
            ports[words[1]] = ("register", words[2])
            anchors[words[1]] = place[words[2]]

    # Buffer a taken net where the patch's loads would break the fan-out limit of its driver
    gates = {name: (master, pins) for name, (master, pins) in patch.items()}
    base_loads = {}
    for name, (master, pins) in base.items():
        for pin, net in pins.items():
            if library.get(master) and library[master]["pins"].get(pin, ("input",))[0] == "input":
                base_loads[net] = base_loads.get(net, 0) + 1
    patch_loads = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if library[master]["pins"][pin][0] == "input":
                patch_loads.setdefault(net, []).append((name, pin))
    # A driver already at the limit hands one scan input over to the buffer as well.
    buffers = 0
    moved = []
    for net, loads in patch_loads.items():
        if net not in ports or ports[net][0] != "net":
            continue
        base_net = ports[net][1]
        if base_loads.get(base_net, 0) + len(loads) <= arguments.max_fanout:
            continue
        buffered = f"{net}_buffered"
        for name, pin in loads:
            gates[name][1][pin] = buffered
        gates[f"{net}_buffer"] = (arguments.buffer, {"A": net, "X": buffered})
        buffers += 1
        if base_loads.get(base_net, 0) + 1 > arguments.max_fanout:
            scan = sorted(name for name, (master, pins) in base.items() if pins.get("SCD") == base_net)
            if not scan:
                raise SystemExit(f"eco spares: {base_net} is at its fan-out limit and feeds no scan input")
            moved.append((scan[0], "SCD", buffered))
            members_moved = scan[0]
            log(f"{base_net} at its fan-out limit: {members_moved}/SCD moves to the buffer")
    log(f"{buffers} taken nets buffered for fan-out")

    # Spread the patch's gates between their anchors
    position = {}
    for name in gates:
        points = [anchors[net] for net in gates[name][1].values() if net in anchors]
        position[name] = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1)) if points else None
    fallback = tuple(sum(point[axis] for point in anchors.values()) / len(anchors) for axis in (0, 1))
    for name in gates:
        if position[name] is None:
            position[name] = fallback
    members = {}
    for name, (master, pins) in gates.items():
        for net in pins.values():
            members.setdefault(net, []).append(name)
    chosen = {}

    def relax(rounds):
        for _ in range(rounds):
            for name, (master, pins) in gates.items():
                if name in chosen:
                    continue
                points = []
                for net in pins.values():
                    if net in anchors:
                        points.append(anchors[net])
                    points += [position[other] for other in members[net] if other != name]
                position[name] = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))

    relax(30)

    # Give each gate the nearest free spare of its type, the gate closest to a spare first
    free = dict(spares)
    while len(chosen) < len(gates):
        best = None
        for name, (master, pins) in gates.items():
            if name in chosen:
                continue
            x, y = position[name]
            for spare, (spare_master, spare_x, spare_y) in free.items():
                if spare_master != master:
                    continue
                distance = abs(spare_x - x) + abs(spare_y - y)
                if best is None or distance < best[0]:
                    best = (distance, name, spare)
        if best is None:
            raise SystemExit("eco spares: no free spare cell left for the patch")
        _, name, spare = best
        chosen[name] = spare
        position[name] = free.pop(spare)[1:]
        relax(2)

    # Move or swap gates between spares of their type while the wire length falls
    def net_length(net):
        points = [anchors[net]] if net in anchors else []
        points += [position[gate] for gate in members[net]]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Weigh each net by the longest path through it, with a gate's delay growing with the wire it drives
    drivers = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if library[master]["pins"][pin][0] == "output":
                drivers[net] = name
    weight = {net: 1.0 for net in members}

    def weigh():
        delay = {}
        for name, (master, pins) in gates.items():
            out = [net for pin, net in pins.items() if library[master]["pins"][pin][0] == "output"][0]
            delay[name] = GATE_NS + NS_PER_UM * net_length(out) + NS_PER_LOAD * len(members[out])
        arrival = {}

        def arrive(name):
            if name not in arrival:
                master, pins = gates[name]
                inputs = [net for pin, net in pins.items() if library[master]["pins"][pin][0] == "input"]
                arrival[name] = delay[name] + max([arrive(drivers[net]) if net in drivers else
                                                   timing[ports[net][1]] + TAP_NS_PER_UM * net_length(net)
                                                   for net in inputs] or [0.0])
            return arrival[name]

        tail = {}

        def after(name):
            if name not in tail:
                master, pins = gates[name]
                out = [net for pin, net in pins.items() if library[master]["pins"][pin][0] == "output"][0]
                ends = [after(load) + delay[load] for load in members[out] if load != name]
                if out in ports and ports[out][0] == "register":
                    ends.append(-timing[ports[out][1]])
                tail[name] = max(ends)
            return tail[name]

        # The worst path's lateness against the registers' required times, and each net's weight by how close the
        # worst path through it comes to that
        latest = max(arrive(name) + after(name) for name in gates)
        for net in members:
            through = max(arrive(name) + after(name) for name in members[net])
            weight[net] = 1.0 + CRITICAL_WEIGHT * math.exp((through - latest) / CRITICAL_SPREAD_NS)
        return latest

    def gate_length(names):
        nets = {net for name in names for net in gates[name][1].values()}
        return sum(weight[net] * net_length(net) for net in nets)

    owner = {spare: name for name, spare in chosen.items()}
    total = sum(net_length(net) for net in members)
    log(f"patch wire length by half perimeter after the first choice: {total:.0f} um")
    for round_index in range(20):
        latest = weigh()
        log(f"round {round_index + 1}: worst lateness by the wire model {latest:.2f} ns")
        moves = 0
        for name in sorted(gates):
            master = gates[name][0]
            x, y = position[name]
            for spare, (spare_master, spare_x, spare_y) in spares.items():
                if spare_master != master or spare == chosen[name] or abs(spare_x - x) + abs(spare_y - y) > 800:
                    continue
                other = owner.get(spare)
                group = [name] if other is None else [name, other]
                before = gate_length(group)
                old_spare = chosen[name]
                position[name] = (spare_x, spare_y)
                if other is not None:
                    position[other] = spares[old_spare][1:]
                after = gate_length(group)
                if after < before - 0.01:
                    chosen[name] = spare
                    owner[spare] = name
                    if other is None:
                        del owner[old_spare]
                    else:
                        chosen[other] = old_spare
                        owner[old_spare] = other
                    moves += 1
                    x, y = spare_x, spare_y
                else:
                    position[name] = spares[old_spare][1:]
                    if other is not None:
                        position[other] = (spare_x, spare_y)
        if not moves:
            break
    total = sum(net_length(net) for net in members)
    log(f"patch wire length by half perimeter after {round_index + 1} rounds of moves: {total:.0f} um, "
        f"worst lateness by the wire model {weigh():.2f} ns")

    # Write the connections, a patch net named after its port or gate
    distances = []
    with open(arguments.out, "w") as out:
        for name, (master, pins) in sorted(gates.items()):
            spare = chosen[name]
            for pin, net in sorted(pins.items()):
                if net in ports and ports[net][0] == "net":
                    target = ports[net][1]
                else:
                    target = patch_net(net)
                out.write(f"pin {spare} {pin} {target}\n")
            points = [anchors[net] for net in pins.values() if net in anchors]
            x, y = position[name]
            distances.append((max([abs(px - x) + abs(py - y) for px, py in points] or [0.0]), name, spare))
        for inst, pin, net in moved:
            out.write(f"pin {inst} {pin} {patch_net(net)}\n")
        for net, (kind, target) in sorted(ports.items()):
            if kind == "register":
                out.write(f"pin {target} D {patch_net(net)}\n")
    # List each spare taken, with its distance to the nearest and farthest cell on its nets
    with open(arguments.report, "w") as report:
        report.write("spare,type,x_um,y_um,nearest_um,farthest_um\n")
        for name, (master, pins) in sorted(gates.items(), key=lambda item: chosen[item[0]]):
            x, y = position[name]
            points = [anchors[net] for net in pins.values() if net in anchors]
            points += [position[other] for net in pins.values() for other in members[net] if other != name]
            reach = sorted(abs(px - x) + abs(py - y) for px, py in points) or [0.0]
            report.write(f"{chosen[name]},{master},{x:.2f},{y:.2f},{reach[0]:.0f},{reach[-1]:.0f}\n")
    distances.sort(reverse=True)
    log(f"{len(gates)} gates on spare cells, farthest from an anchored net "
        f"{distances[0][0]:.0f} um ({distances[0][2]})")
    counts = {}
    for spare in chosen.values():
        counts[spares[spare][0]] = counts.get(spares[spare][0], 0) + 1
    log("used: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    sys.exit(main())
