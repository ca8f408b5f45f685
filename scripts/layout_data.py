# Layout readers for the layout checks

import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


def flow_settings(names):
    """Values of the flow's Tcl settings, read by tclsh from flow/settings.tcl and flow/backend_settings.tcl."""
    script = "source flow/settings.tcl\nsource flow/backend_settings.tcl\n"
    script += "".join(f"puts [join [list {name} {{*}}${name}]]\n" for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=REPOSITORY, check=False)
    except OSError as error:
        raise CheckError(f"tclsh could not run: {error}")
    if result.returncode:
        raise CheckError(f"the flow settings could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        values[words[0]] = words[1:]
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"the flow settings lack {' '.join(missing)}")
    return values


def kit_lefs():
    settings = flow_settings(["tech_lef", "cell_lef", "macro_lefs"])
    return settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"]


def read_lefs(paths):
    """Masters and sites of the LEF files: {name: {width, height, class, pins: {pin: (direction, use)}}}."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                macro = {"width": None, "height": None, "class": "", "pins": {}}
                masters[words[1]] = macro
            elif key == "SITE" and macro is None and len(words) == 2:
                site = sites.setdefault(words[1], {})
            elif key == "SIZE" and len(words) >= 4:
                target = macro if macro is not None else site
                if target is not None:
                    target["width"] = float(words[1])
                    target["height"] = float(words[3])
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = ["INPUT", "SIGNAL"]
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin][0] = words[1]
            elif key == "USE" and pin is not None:
                macro["pins"][pin][1] = words[1]
            elif key == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
                elif site is not None and words[1] in sites:
                    site = None
    for name, macro in masters.items():
        if macro["width"] is None:
            raise CheckError(f"LEF master {name} has no SIZE")
    return masters, sites


def read_def(path, net_filter=None):
    """Units, die, rows, components and, for the nets that net_filter accepts, their connections."""
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}}
    section = None
    statement = ""
    net = None
    net_open = False
    for line in open(path):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.startswith("ROW "):
                design["rows"].append(parse_row(text))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS ") and net_filter is not None:
                section = "nets"
            continue
        if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            if net is not None:
                keep_net(design, net, net_filter)
            section = None
            net = None
            continue

        # Components, which may span lines
        if section == "components":
            statement = f"{statement} {text}" if statement else text
            if statement.endswith(";"):
                parse_component(design, statement)
                statement = ""
            continue

        # Connections of a net, which come before its first property
        if text.startswith("- "):
            if net is not None:
                keep_net(design, net, net_filter)
            name = text.split()[1]
            net = (name, [])
            text = text[2 + len(name) + 1:]
            net_open = True
        if net_open:
            cut = min([position for position in (text.find("+"), text.find(";")) if position >= 0], default=-1)
            part = text if cut < 0 else text[:cut]
            net[1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part))
            if cut >= 0:
                net_open = False
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not design["components"]:
        raise CheckError(f"{path} has no components")
    if net_filter is not None and not design["nets"]:
        raise CheckError(f"{path} has no nets that the check reads")
    return design


def parse_row(text):
    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not match:
        raise CheckError(f"unparsed row: {text}")
    site, x, y, columns, rows, step_x, step_y = match.groups()
    return {"site": site, "x": int(x), "y": int(y), "columns": int(columns), "rows": int(rows),
            "step_x": int(step_x), "step_y": int(step_y)}


def parse_component(design, statement):
    match = re.match(r"- (\S+) (\S+)", statement)
    if not match:
        raise CheckError(f"unparsed component: {statement[:120]}")
    name, master = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if place:
        status, x, y, orient = place.groups()
        design["components"][name] = (master, status, int(x), int(y), orient)
    else:
        design["components"][name] = (master, "UNPLACED", None, None, None)


def keep_net(design, net, net_filter):
    name, connections = net
    if net_filter(name, connections):
        design["nets"][name] = connections


def master_of(masters, name):
    if name not in masters:
        raise CheckError(f"the DEF names master {name}, which no LEF defines")
    return masters[name]


def finish(failures, checks):
    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


def run(main):
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: the check could not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
