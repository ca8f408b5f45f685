# trch_mux functional ECO patch

import argparse
import json
import random
import re
import sys


# Slices of the random states: the OR (True) or AND (False) of so many even draws
BIASES = [(False, 1), (False, 3), (True, 3), (False, 5), (True, 5), (False, 2), (True, 2), (False, 1)]


def log(text):
    print(f"eco patch: {text}", flush=True)


# Read the combinational functions and the sequential cells of a Liberty file
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            pin_body = pin_body[:pin_body.find("\n    }")] if "\n    }" in pin_body else pin_body
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "internal",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Turn a Liberty function into a Python expression on bit vectors
def compile_function(function, inputs):
    text = function.replace("'", "")
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^]|[01]", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token not in ")*&+|^"
        if previous is not None and operand_start and (previous not in "(!*&+|^"):
            out.append("&")
        if token == "!":
            out.append("MASK^")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            if token not in inputs:
                raise ValueError(f"function {function} names {token}")
            out.append(f"v[{inputs.index(token)}]")
        previous = token
    return eval("lambda v, MASK: " + "".join(out))


# Read a flat gate-level netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
TOKEN = re.compile(r"\\\S+|[\w$][\w$.\[\]']*|[.(){},]")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Split an instance's connections into pins, bus pins bit by bit
def connections(text):
    tokens = TOKEN.findall(text)
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        index += 3
        nets = []
        depth = 1
        while depth:
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token not in "{},":
                nets.append(net_name(token))
            index += 1
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
    return pins


def read_netlist(path):
    text = open(path).read()
    header = text[:text.find(");") + 2]
    body = text[text.find(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for master, name, pin_text in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[net_name(name)] = (master, connections(pin_text))
    return ports, instances


MACRO_OUTPUT = re.compile(r"[AB]_DOUT\[")


# Simulate a netlist from random register, memory and input values
class Netlist:
    def __init__(self, path, library, width, constants, seed_values):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.driver = {}
        self.loads = {}
        gates = []
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell:
                    direction = cell["pins"].get(pin, ("input", None))[0]
                else:
                    direction = "output" if MACRO_OUTPUT.match(pin) else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None or cell["sequential"]:
                for pin, net in pins.items():
                    if (MACRO_OUTPUT.match(pin) if cell is None else cell["pins"].get(pin, ("input",))[0] == "output"):
                        self.values[net] = seed_values(f"{name}:{pin}")
            else:
                gates.append(name)
        for port, kind in self.ports.items():
            if kind == "input":
                self.values[port] = constants[port] * self.mask if port in constants else seed_values(port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = self.mask
        self.order = self.levelize(gates)
        self.functions = {}
        for name in self.order:
            master, pins = self.instances[name]
            for pin, (direction, function) in library[master]["pins"].items():
                if direction == "output" and function and pin in pins:
                    inputs = [p for p, (d, _) in library[master]["pins"].items() if d == "input"]
                    self.functions.setdefault(master, {})
                    if pin not in self.functions[master]:
                        self.functions[master][pin] = (compile_function(function, inputs), inputs)
        for name in self.order:
            master, pins = self.instances[name]
            for pin, (function, inputs) in self.functions.get(master, {}).items():
                if pin in pins:
                    self.values[pins[pin]] = function([self.values.get(pins.get(p), 0) for p in inputs], self.mask)

    def levelize(self, gates):
        pending = {}
        waiting = {}
        ready = []
        known = set(self.values)
        for name in gates:
            master, pins = self.instances[name]
            inputs = {net for pin, net in pins.items()
                      if self.library[master]["pins"].get(pin, ("input",))[0] == "input" and net not in known
                      and net in self.driver and net not in ("1'b0", "1'b1")}
            pending[name] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if self.library[master]["pins"].get(pin, ("input",))[0] == "output":
                    for load in waiting.pop(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            raise SystemExit(f"eco patch: {len(gates) - len(order)} gates in a loop or undriven in the netlist")
        return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True, help="netlist of the routed design that the ECO changes")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--report", required=True, help="register-by-register comparison of the two syntheses")
    parser.add_argument("--def", dest="def_file", required=True, help="placement of the routed design")
    parser.add_argument("--const", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--out", required=True, help="patch module to write")
    parser.add_argument("--cuts", required=True, help="connections of the patch to the routed design")
    arguments = parser.parse_args()

    # Take the changed registers that the comparison lists
    report = json.load(open(arguments.report))
    comparison = report.get("comparison", {})
    if report.get("exit_code") not in (0, 1):
        raise SystemExit("eco patch: the comparison of the two syntheses ended without an answer")
    listed = []
    for difference in comparison.get("differences", []):
        point = difference["golden"]
        if not point.endswith(":data") or point != difference["candidate"]:
            raise SystemExit(f"eco patch: difference at {point} is not a register's data input in both designs")
        listed.append(point[:-len(":data")])
    log(f"comparison: {len(listed)} registers differ{' (list cut short)' if comparison.get('differences_truncated') else ''}")

    # Simulate both netlists from the same random state
    library = read_liberty(arguments.liberty)
    constants = {name: int(value) for name, value in (item.split("=") for item in arguments.const)}
    seeds = {}
    generator = random.Random(1)

    # Draw the states in slices of their own bias, from mostly 0 to mostly 1, so that a net which is rare at even
    # odds (all of eight record bits 0, say) still takes both values often
    slice_bits = arguments.patterns // len(BIASES)

    def biased(ones, draws):
        word = generator.getrandbits(slice_bits)
        for _ in range(draws - 1):
            other = generator.getrandbits(slice_bits)
            word = word | other if ones else word & other
        return word

    def seed_values(key):
        if key not in seeds:
            value = 0
            for index, (ones, draws) in enumerate(BIASES):
                value |= biased(ones, draws) << (index * slice_bits)
            seeds[key] = value
        return seeds[key]

    base = Netlist(arguments.base, library, arguments.patterns, constants, seed_values)
    log(f"base: {len(base.instances)} instances, {len(base.order)} gates simulated")
    new = Netlist(arguments.new, library, arguments.patterns, constants, seed_values)
    log(f"new: {len(new.instances)} instances, {len(new.order)} gates simulated")

    changed = listed
    if not changed:
        raise SystemExit("eco patch: the comparison lists no changed register")

    # Index the base design's nets by value
    location = {}
    units = 1000
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        location[net_name(name.replace("\\", ""))] = (int(x) / units, int(y) / units)
    by_value = {}
    for net, value in base.values.items():
        if net in base.driver or net in base.ports:
            by_value.setdefault(value, []).append(net)

    def place_of(design, net):
        driver = design.driver.get(net)
        return location.get(driver[0]) if driver else None

    # Walk back from each changed register through the new netlist to nets that the base design holds
    patch_gates = []
    cuts = {}
    outputs = {}
    for register in changed:
        if register not in base.instances or register not in new.instances:
            raise SystemExit(f"eco patch: register {register} is missing from a design")
        master, pins = new.instances[register]
        data = pins["D"]
        target = location.get(register)
        outputs[data] = register
        stack = [data]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new.values.get(net)
            # Random states seldom set a rare value, so a net that is nearly constant is never matched by value
            ones = bin(value).count("1") if value is not None else 0
            rare = min(ones, arguments.patterns - ones) < arguments.patterns // 64
            if net != data and not rare and (value in by_value or value ^ new.mask in by_value):
                # Take a net whose driver has room for another load, then the nearest, the true value first
                candidates = [(name, False) for name in by_value.get(value, [])]
                candidates += [(name, True) for name in by_value.get(value ^ new.mask, [])]

                def rank(candidate):
                    name, inverted = candidate
                    place = place_of(base, name)
                    full = len(base.loads.get(name, [])) >= arguments.max_fanout
                    distance = 0 if place is None else abs(place[0] - target[0]) + abs(place[1] - target[1])
                    return (full, place is None, inverted, distance)

                candidates.sort(key=rank)
                cuts[net] = candidates[0]
                continue
            driver = new.driver.get(net)
            if driver is None or library.get(new.instances[driver[0]][0], {}).get("sequential", True):
                raise SystemExit(f"eco patch: net {net} of the new design has no match in the base design")
            gate = driver[0]
            if gate not in patch_gates:
                patch_gates.append(gate)
            gate_master, gate_pins = new.instances[gate]
            for pin, pin_net in gate_pins.items():
                if library[gate_master]["pins"][pin][0] == "input":
                    stack.append(pin_net)
    log(f"patch: {len(patch_gates)} gates of the new netlist, {len(cuts)} nets taken from the base design")

    # Write the patch as a module for mapping onto the spare cells
    def port(net):
        return "p_" + re.sub(r"\W", "_", net)

    # One input for each net of the base design, the values of the new design taken from it
    inputs = {}
    for net, (base_net, inverted) in cuts.items():
        inputs.setdefault(base_net, "b_" + re.sub(r"\W", "_", base_net))
    lines = ["module eco_patch ("]
    lines.append("  " + ",\n  ".join(list(inputs.values()) + [port(net) for net in outputs]) + ");")
    for name in inputs.values():
        lines.append(f"  input {name};")
    for net in outputs:
        lines.append(f"  output {port(net)};")
    internal = set()
    for gate in patch_gates:
        for net in new.instances[gate][1].values():
            if net not in outputs:
                internal.add(net)
    for net in sorted(internal | set(cuts)):
        lines.append(f"  wire {port(net)};")
    for net, (base_net, inverted) in cuts.items():
        lines.append(f"  assign {port(net)} = {'~' if inverted else ''}{inputs[base_net]};")
    for gate in patch_gates:
        master, pins = new.instances[gate]
        for pin, (direction, function) in library[master]["pins"].items():
            if direction == "output" and pin in pins:
                expression = re.sub(r"[A-Za-z_]\w*", lambda match: port(pins[match.group(0)]), function)
                expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
                lines.append(f"  assign {port(pins[pin])} = {expression};")
    lines.append("endmodule")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    with open(arguments.cuts, "w") as cut_file:
        for base_net, name in inputs.items():
            cut_file.write(f"input {name} {base_net}\n")
        for net, register in outputs.items():
            cut_file.write(f"output {port(net)} {register} D\n")
    log(f"wrote {arguments.out} and {arguments.cuts}")


if __name__ == "__main__":
    sys.exit(main())
