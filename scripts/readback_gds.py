# GDS readback against the LEF abstract

import argparse
import os
import re
import sys

import klayout.db as kdb


class ReadbackError(Exception):
    pass


def read_lef(path):
    if not os.path.isfile(path):
        raise ReadbackError(f"no LEF at {path}")
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ReadbackError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    if not size:
        raise ReadbackError(f"{path}: no SIZE in {macro.group(1)}")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END\n", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer is None:
                        raise ReadbackError(f"{path}: pin {name} has a RECT before any LAYER")
                    shapes.append((layer, tuple(float(word) for word in words[1:5])))
                elif words and words[0] not in ("CLASS", ";"):
                    raise ReadbackError(f"{path}: pin {name}: cannot read '{line.strip()}'")
        if not shapes:
            raise ReadbackError(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise ReadbackError(f"{path}: no pins")
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def read_map(path):
    """Pin and label layers of each routing layer, from the stream map of the flow's platform."""
    if not os.path.isfile(path):
        raise ReadbackError(f"no layer map at {path}")
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif purposes == "ALL" and name == "DIEAREA":
            layers["DIEAREA"] = {"boundary": (int(number), int(datatype))}
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--map", required=True, help="the platform's stream layer map")
    arguments = parser.parse_args()
    failures = 0
    checks = 0

    def check(ok, text):
        nonlocal failures, checks
        checks += 1
        failures += 0 if ok else 1
        if not ok or checks <= 6:
            print(f"{'pass' if ok else 'FAIL'}: {text}")
        return ok

    # Read the abstract and the stream
    lef = read_lef(arguments.lef)
    layers = read_map(arguments.map)
    print(f"gds readback: {arguments.lef}, macro {lef['name']}, {len(lef['pins'])} pins")
    if not os.path.isfile(arguments.gds):
        raise ReadbackError(f"no GDS at {arguments.gds}")
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise ReadbackError(f"{arguments.gds}: {error}")
    tops = [cell for cell in layout.top_cells()]
    print(f"gds readback: {arguments.gds}, top cells {[cell.name for cell in tops]}")
    if len(tops) != 1 or tops[0].name != lef["name"]:
        raise ReadbackError(f"the GDS has top cells {[cell.name for cell in tops]}, expected {lef['name']} alone")
    top = tops[0]
    dbu = layout.dbu

    # Compare the outline with the SIZE and ORIGIN
    width, height = lef["size"]
    x0, y0 = -lef["origin"][0], -lef["origin"][1]
    expected = kdb.DBox(x0, y0, x0 + width, y0 + height)
    bbox = top.dbbox()
    check(bbox == expected, f"top cell extent {bbox} against the LEF outline {expected}")
    boundary = layout.find_layer(*layers["DIEAREA"]["boundary"])
    if boundary is not None and not top.shapes(boundary).is_empty():
        drawn = kdb.Region(top.shapes(boundary)).bbox().to_dtype(dbu)
        check(drawn == expected, f"die boundary {drawn} against the LEF outline {expected}")

    # Look for every pin shape's label and pin shape on its layer, inside its rectangle
    missing = []
    for name, shapes in sorted(lef["pins"].items()):
        for layer, rect in shapes:
            if layer not in layers or "pin" not in layers[layer] or "label" not in layers[layer]:
                raise ReadbackError(f"pin {name}: no pin or label layer for {layer} in {arguments.map}")
            box = kdb.DBox(*rect).to_itype(dbu)
            label_index = layout.find_layer(*layers[layer]["label"])
            pin_index = layout.find_layer(*layers[layer]["pin"])
            labels = []
            if label_index is not None:
                for shape in top.shapes(label_index).each_touching(box):
                    if shape.is_text() and shape.text_string == name and box.contains(shape.text_pos):
                        labels.append(shape)
            covered = False
            if pin_index is not None:
                pins = kdb.Region()
                for shape in top.shapes(pin_index).each_touching(box):
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        pins.insert(shape.polygon)
                pins.merge()
                covered = (kdb.Region(box) - pins).is_empty()
            ok = check(bool(labels) and covered, f"pin {name} on {layer} at {rect}: "
                       f"{len(labels)} labels of its name inside, pin shape {'covers' if covered else 'does not cover'} it")
            if not ok:
                missing.append(name)
    print(f"gds readback: {checks - failures} of {checks} checks passed")
    if failures:
        print(f"gds readback: FAIL on {failures} checks, pins {sorted(set(missing))[:20]}")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except ReadbackError as error:
        print(f"gds readback: FAIL: {error}")
        sys.exit(1)
