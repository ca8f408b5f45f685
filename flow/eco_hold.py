# trch_mux ECO routing with the other wires held

import argparse
import re
import sys


def log(text):
    print(f"eco hold: {text}", flush=True)


# Split a DEF into the text around its NETS section and the net statements
def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body_start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", body_start)
    statements = []
    current = []
    for line in text[body_start:end + 1].splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    if current:
        raise SystemExit(f"eco hold: unterminated net statement in {path}")
    names = [statement.split()[1].replace("\\", "") for statement in statements]
    return text[:start + 1], text[end + 1:], dict(zip(names, statements))


def split_statement(statement):
    index = min([position for position in (statement.find("+ ROUTED"), statement.find("+ FIXED")) if position >= 0],
                default=-1)
    if index < 0:
        return statement.rstrip().rstrip(";").rstrip(), ""
    return statement[:index].rstrip(), statement[index:].rstrip().rstrip(";").rstrip()


# Turn regular wiring into special wiring of the same shapes or a little more
def special_wiring(wiring, widths, boxes=None):
    out = []
    for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        width = widths[layer]
        points = []
        index = 1
        if tokens[index] == "TAPER":
            index += 1
        while index < len(tokens):
            if tokens[index] == "(":
                values = tokens[index + 1:tokens.index(")", index)]
                index = tokens.index(")", index) + 1
                if len(values) != 2:
                    raise SystemExit(f"eco hold: point with extension in {part.strip()}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif tokens[index] == "RECT":
                box = [int(value) for value in tokens[index + 2:index + 6]]
                index += 7
                x, y = points[-1]
                left, bottom, right, top = x + box[0], y + box[1], x + box[2], y + box[3]
                if boxes is not None:
                    boxes.append((layer, left, bottom, right, top))
                if right - left <= top - bottom:
                    size = right - left + (right - left) % 2
                    middle = (left + right + 1) // 2
                    out.append(f"{layer} {size} ( {middle} {bottom} ) ( {middle} {top} )")
                else:
                    size = top - bottom + (top - bottom) % 2
                    middle = (bottom + top + 1) // 2
                    out.append(f"{layer} {size} ( {left} {middle} ) ( {right} {middle} )")
            else:
                if len(points) != 1 or index != len(tokens) - 1:
                    raise SystemExit(f"eco hold: unexpected via form in {part.strip()}")
                out.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {tokens[index]}")
                if boxes is not None:
                    boxes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if boxes is not None:
                boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            if y1 == y2:
                out.append(f"{layer} {width} ( {min(x1, x2) - half} {y1} ) ( {max(x1, x2) + half} {y1} )")
            elif x1 == x2:
                out.append(f"{layer} {width} ( {x1} {min(y1, y2) - half} ) ( {x1} {max(y1, y2) + half} )")
            else:
                raise SystemExit(f"eco hold: diagonal segment in {part.strip()}")
    return out


# Read the default width of each routing layer, in DEF units of 1 nm
def layer_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = int(round(float(words[1]) * 1000))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


# Read the least spacing of each routing layer, from its SPACING or the first entry of its SPACINGTABLE
def layer_spacings(paths):
    spacings = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and layer not in spacings and words[:1] == ["SPACING"] and len(words) >= 2:
                spacings[layer] = int(round(float(words[1].rstrip(";")) * 1000))
            elif layer and layer not in spacings and words[:2] == ["WIDTH", "0.00"] and len(words) >= 3:
                spacings[layer] = int(round(float(words[2]) * 1000))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return spacings


def hold(arguments):
    changed = set(open(arguments.changed).read().split())
    widths = layer_widths(arguments.lef)

    # A net of a non-default rule is held wider by twice its extra spacing, so that the new routes keep the
    # rule's distance from it, as the clock tree's nets were routed
    spacings = layer_spacings(arguments.lef)
    text = open(arguments.input).read(200000)
    ndr_widths = {}
    for rule, body in re.findall(r"^\s*- (\S+)\s*\n((?:\s*\+ LAYER .*\n)+)", text, re.M):
        ndr_widths[rule] = dict(widths)
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body):
            ndr_widths[rule][layer] = int(width) + 2 * max(0, int(spacing) - spacings.get(layer, int(spacing)))
    head, tail, nets = read_nets(arguments.input)

    # Outline the rewired spare cells, whose pins the held wiring must not shut in
    sizes = {}
    for path in arguments.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]) * 1000, float(words[3]) * 1000)
    rewired = {line.split()[1] for line in open(arguments.cells) if line.strip()}
    outlines = []
    components = head[head.index("\nCOMPONENTS"):head.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        if name.replace("\\", "") in rewired and name.startswith("spare_"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((int(x) - arguments.margin, int(y) - arguments.margin,
                             int(x) + width + arguments.margin, int(y) + height + arguments.margin))
    spares = {name for name in rewired if name.startswith("spare_")}
    if len(outlines) != len(spares):
        raise SystemExit(f"eco hold: {len(spares) - len(outlines)} rewired spare cells not found in the DEF")
    released = set()
    missing = changed - set(nets)
    if missing:
        raise SystemExit(f"eco hold: changed nets missing from the DEF: {sorted(missing)[:5]}")
    kept = []
    special = []
    for name, statement in nets.items():
        connections, wiring = split_statement(statement)
        if name in changed:
            if wiring:
                raise SystemExit(f"eco hold: changed net {name} still has wiring")
            kept.append(statement)
        elif wiring:
            boxes = []
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
            shapes = special_wiring(wiring, widths if rule is None else ndr_widths[rule.group(1)], boxes)
            if any(layer in ("Metal1", "Metal2") and left <= outline[2] and right >= outline[0] and
                   bottom <= outline[3] and top >= outline[1]
                   for layer, left, bottom, right, top in boxes for outline in outlines):
                released.add(name)
                kept.append(connections + " ;\n")
                continue
            connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections)
            special.append(connections + "\n      + ROUTED " + "\n      NEW ".join(shapes) + " ;\n")
        else:
            kept.append(statement)
    specials_at = head.index("\nEND SPECIALNETS")
    count = re.search(r"\nSPECIALNETS (\d+) ;", head)
    head = (head[:count.start()] + f"\nSPECIALNETS {int(count.group(1)) + len(special)} ;" +
            head[count.end():specials_at + 1] + "".join(special) + head[specials_at + 1:])
    with open(arguments.output, "w") as out:
        out.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + tail)
    with open(arguments.released, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(changed | released)))
    log(f"{len(special)} nets held as special wiring, {len(kept)} left to the router: {len(changed)} changed, "
        f"{len(released)} released from the rewired cells' pins")


def splice(arguments):
    changed = set(open(arguments.changed).read().split())
    head, tail, nets = read_nets(arguments.input)
    _, _, routed = read_nets(arguments.routed)
    for name in sorted(changed):
        connections, _ = split_statement(nets[name])
        routed_connections, wiring = split_statement(routed[name])
        if " ".join(connections.split()) != " ".join(routed_connections.split()):
            raise SystemExit(f"eco hold: net {name} connects differently after routing")
        nets[name] = connections + ("\n      " + wiring if wiring else "") + " ;\n"
    with open(arguments.output, "w") as out:
        out.write(head + f"NETS {len(nets)} ;\n" + "".join(nets.values()) + tail)
    log(f"spliced the routing of {len(changed)} changed nets into {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("hold", "splice"))
    parser.add_argument("--input", required=True, help="the edited DEF, changed nets unrouted")
    parser.add_argument("--changed", required=True, help="names of the changed nets")
    parser.add_argument("--routed", help="the routed scratch DEF (splice)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for wire widths (hold)")
    parser.add_argument("--cells", help="the patch's connections, naming the rewired cells (hold)")
    parser.add_argument("--margin", type=int, default=200, help="clearance around a rewired cell, in DEF units")
    parser.add_argument("--released", help="all nets to route: the changed ones and those released (hold)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    hold(arguments) if arguments.mode == "hold" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
