#!/usr/bin/env python3
"""Cone of a metal-only change and its cut points on the base netlist."""
import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter

POOL_GATES = "NAND,NOR,AOI3,OAI3,XOR,XNOR"
POOL_NAMES = {
    "$_NAND_": "NAND2",
    "$_NOR_": "NOR2",
    "$_NOT_": "INV",
    "$_AOI3_": "AOI21",
    "$_OAI3_": "OAI21",
    "$_XOR_": "XOR2",
    "$_XNOR_": "XNOR2",
}


class Failure(Exception):
    pass


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    name = text[6:text.index(")")].strip().strip('"')
                    if name in cells:
                        cell = None
                        continue
                    cell = {"inputs": [], "outputs": {}, "state": None, "next": None,
                            "gate": False, "enables": [], "clock": None}
                    cells[name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip().strip('"')
                elif text.startswith("direction") and pin:
                    direction = text.split(":")[1].strip(' ;"')
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                elif text.startswith("function") and pin:
                    cell["outputs"][pin] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("state_function") and pin:
                    cell["outputs"][pin] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("ff ("):
                    cell["state"] = text[4:text.index(")")].split(",")[0].strip()
                elif text.startswith("next_state"):
                    cell["next"] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("clocked_on"):
                    cell["clock"] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                elif text.startswith("clock_gate_enable_pin") or text.startswith("clock_gate_test_pin"):
                    cell["enables"].append(pin)
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def python_expression(expression):
    parts = []
    for name, constant, symbol in TOKEN.findall(expression):
        if name:
            parts.append(f"v[{name!r}]")
        elif constant:
            parts.append("M" if constant == "1" else "0")
        elif symbol.strip():
            parts.append({"!": "~", "*": "&", "+": "|", "&": "&", "|": "|", "^": "^"}.get(symbol, symbol))
    return "".join(parts)


def verilog_expression(expression, names):
    parts = []
    for name, constant, symbol in TOKEN.findall(expression):
        if name:
            parts.append(names[name])
        elif constant:
            parts.append("1'b" + constant)
        elif symbol.strip():
            parts.append({"!": "~", "*": "&", "+": "|"}.get(symbol, symbol))
    return " ".join(parts)


def expression_pins(expression):
    return [name for name, _, _ in TOKEN.findall(expression) if name]


# Structural Verilog

def expand(declared, text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(expand(declared, part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).lower().replace("x", "0").replace("z", "0")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = text.lstrip("\\").strip()
    if name in declared and declared[name] is not None:
        high, low = declared[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def pin_connections(text):
    found = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return found
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        found.append((pin, text[open_paren + 1:index].strip()))
        position = index + 1


def read_netlist(path):
    declared = {}
    inputs, outputs = [], []
    instances = []
    assigns = []
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                width = (int(high), int(low)) if high is not None else None
                declared[name] = width
                bits = expand({name: width}, name)
                if kind == "input":
                    inputs.extend(bits)
                elif kind == "output":
                    outputs.extend(bits)
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            assigns.append(match.groups())
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read statement: {statement[:80]}")
        instances.append((match.group(1), match.group(2).lstrip("\\"), pin_connections(match.group(3))))
    cells = []
    for kind, name, connections in instances:
        pins = {}
        for pin, text in connections:
            bits = expand(declared, text)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells.append((kind, name, pins))
    for target, source in assigns:
        for index, (left, right) in enumerate(zip(expand(declared, target), expand(declared, source))):
            cells.append(("assign", f"assign_{left}", {"A": right, "Y": left}))
    return inputs, outputs, cells


def constant_net(net):
    return net in ("1'b0", "1'b1", "1'h0", "1'h1")


class Netlist:
    def __init__(self, path, library, words, seed, forced, exclude):
        self.path = path
        self.library = library
        self.width = 64 * words
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.forced = forced
        self.inputs, self.outputs, cells = read_netlist(path)
        self.driver = {}
        self.registers = {}
        self.macros = {}
        self.alias = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for kind, name, pins in cells:
            # an unused spare has every input on a tie net
            if any(name.startswith(prefix) for prefix in exclude) and \
                    all(constant_net(net) or re.match(r"spare_\w+_(low|high)$", net)
                        for pin, net in pins.items()
                        if pin not in library.get(kind, {}).get("outputs", {}) and pin != library.get(kind, {}).get("clock")):
                continue
            if kind == "assign":
                self.driver[pins["Y"]] = ("comb", name, "assign", pins, "Y")
                continue
            cell = library.get(kind)
            if cell is None:
                self.macros[name] = (kind, pins)
                continue
            if cell["state"]:
                self.registers[name] = (kind, pins)
            for pin, net in pins.items():
                if pin not in cell["outputs"] or constant_net(net):
                    continue
                if cell["state"]:
                    self.driver[net] = ("reg", name, kind, pins, pin)
                elif cell["gate"]:
                    self.driver[net] = ("gate", name, kind, pins, pin)
                else:
                    self.driver[net] = ("comb", name, kind, pins, pin)
        for name, (kind, pins) in self.macros.items():
            for pin, net in pins.items():
                if net not in self.driver and not constant_net(net):
                    self.driver[net] = ("macro", name, kind, pins, pin)
        self.compiled = {}
        self.reset()

    def reset(self):
        self.values = {}

    def function(self, kind, expression):
        key = (kind, expression)
        if key not in self.compiled:
            self.compiled[key] = compile(python_expression(expression), kind, "eval")
        return self.compiled[key]

    def leaf(self, key):
        if key in self.forced:
            return self.forced[key]
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def state_key(self, register):
        return "state:" + self.alias.get(register, register)

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return "open:" + net
        if source[0] == "port":
            return "port:" + net
        if source[0] == "reg":
            return self.state_key(source[1])
        if source[0] == "macro":
            return f"macro:{source[1]}/{source[4]}"
        return None

    def evaluate(self, kind, expression, values):
        return eval(self.function(kind, expression), {"M": self.mask}, {"v": values}) & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if constant_net(top):
                self.values[top] = self.mask if top.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None or source[0] in ("port", "macro"):
                self.values[top] = self.leaf(self.leaf_key(top))
                stack.pop()
                continue
            if source[0] == "reg":
                cell = self.library[source[2]]
                state = self.leaf(self.state_key(source[1]))
                values = {cell["state"]: state, cell["state"] + "N": self.mask ^ state}
                self.values[top] = self.evaluate(source[2], cell["outputs"][source[4]], values)
                stack.pop()
                continue
            if source[0] == "gate":
                self.values[top] = self.leaf("clock:" + top)
                stack.pop()
                continue
            inputs = self.cell_inputs(source)
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[bit] for pin, bit in inputs.items()}
            if source[2] == "assign":
                self.values[top] = values["A"]
            else:
                expression = self.library[source[2]]["outputs"][source[4]]
                self.values[top] = self.evaluate(source[2], expression, values)
            stack.pop()
        return self.values[net]

    def cell_inputs(self, source):
        if source[2] == "assign":
            return {"A": source[3]["A"]}
        expression = self.library[source[2]]["outputs"][source[4]]
        return {pin: source[3][pin] for pin in dict.fromkeys(expression_pins(expression))}

    def next_inputs(self, register):
        kind, pins = self.registers[register]
        cell = self.library[kind]
        names = set(expression_pins(cell["next"])) - {cell["state"], cell["state"] + "N"}
        return {pin: pins[pin] for pin in names}

    def enables(self, register):
        kind, pins = self.registers[register]
        clock = pins.get(expression_pins(self.library[kind]["clock"])[0])
        nets = []
        seen = set()
        while clock is not None and clock not in seen:
            seen.add(clock)
            source = self.driver.get(clock)
            if source is None or source[0] not in ("gate", "comb"):
                break
            if source[0] == "gate":
                cell = self.library[source[2]]
                nets.extend(source[3][pin] for pin in cell["enables"])
                clock = source[3].get("CLK")
                continue
            inputs = list(self.cell_inputs(source).values())
            if len(inputs) != 1:
                break
            clock = inputs[0]
        return nets

    def next_state(self, register):
        kind, pins = self.registers[register]
        cell = self.library[kind]
        values = {pin: self.value(net) for pin, net in self.next_inputs(register).items()}
        state = self.leaf(self.state_key(register))
        values[cell["state"]] = state
        values[cell["state"] + "N"] = self.mask ^ state
        data = self.evaluate(kind, cell["next"], values)
        enable = gate_function(self, self.enables(register))
        return (data & enable) | (state & (self.mask ^ enable))

    def endpoints(self):
        points = {}
        for name, (kind, pins) in self.macros.items():
            for pin, net in pins.items():
                if self.driver.get(net, ("",))[0:2] != ("macro", name):
                    points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points["port:" + port] = port
        return points

    def fanin(self, roots):
        cells = {}
        leaves = set()
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] != "comb":
                leaves.add(net)
                continue
            cells[source[1]] = source
            stack.extend(self.cell_inputs(source).values())
        return cells, leaves


# Register matching

def gate_function(netlist, nets):
    value = 0 if nets else netlist.mask
    for net in nets:
        value |= netlist.value(net)
    return value


def match_registers(base, patched, rounds=12):
    common = set(base.registers) & set(patched.registers)
    only_base = sorted(set(base.registers) - common)
    only_patched = sorted(set(patched.registers) - common)
    classes = {name: "unmatched" for name in only_base + only_patched}
    pairs = {}
    for _ in range(rounds):
        for netlist, names in ((base, only_base), (patched, only_patched)):
            netlist.alias = {name: "class:" + classes[name] for name in names}
            netlist.reset()
        groups = {}
        for netlist, names, side in ((base, only_base, "b"), (patched, only_patched, "p")):
            for name in names:
                groups.setdefault(netlist.next_state(name), []).append((side, name))
        refined = {}
        pairs = {}
        for index, value in enumerate(sorted(groups)):
            members = groups[value]
            for side, name in members:
                refined[name] = str(index)
            sides = Counter(side for side, _ in members)
            if sides["b"] == 1 and sides["p"] == 1:
                base_name = next(name for side, name in members if side == "b")
                patched_name = next(name for side, name in members if side == "p")
                pairs[patched_name] = base_name
        stable = len(set(refined.values())) == len(set(classes.values()))
        classes = refined
        if stable:
            break
    base.alias = {}
    patched.alias = dict(pairs)
    base.reset()
    patched.reset()
    new = [name for name in only_patched if name not in pairs]
    removed = [name for name in only_base if name not in pairs.values()]
    return pairs, new, removed


# Yosys

def run_yosys(script, directory):
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, "run.ys")
    with open(path, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(directory, "run.log"), "-s", path],
                                capture_output=True, text=True, timeout=1800, cwd=directory)
    except FileNotFoundError:
        raise Failure("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure("yosys timed out")
    log = open(os.path.join(directory, "run.log")).read()
    if result.returncode != 0:
        raise Failure("yosys failed: " + (result.stderr.strip() or log[-2000:]))
    return log


def safe(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


class Writer:
    def __init__(self, prefix, cuts=None):
        self.prefix = prefix
        self.cuts = cuts or {}
        self.lines = []
        self.wires = set()
        self.leaves = {}

    def name(self, netlist, net):
        if net in self.cuts:
            name, inverted = self.cuts[net]
            self.leaves[net] = name
            return f"(~{name})" if inverted else name
        if constant_net(net):
            return "1'b1" if net.endswith("1") else "1'b0"
        source = netlist.driver.get(net)
        if source is None or source[0] in ("port", "macro", "gate"):
            key = netlist.leaf_key(net) if source is None or source[0] != "gate" else "clock:" + net
            self.leaves[key] = safe(key)
            return safe(key)
        if source[0] == "reg":
            key = netlist.state_key(source[1])
            self.leaves[key] = safe(key)
            cell = netlist.library[source[2]]
            names = {cell["state"]: safe(key), cell["state"] + "N": f"(~{safe(key)})"}
            return "(" + verilog_expression(cell["outputs"][source[4]], names) + ")"
        return self.prefix + safe(net)

    def cone(self, netlist, root):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in self.wires or net in self.cuts:
                continue
            source = netlist.driver.get(net)
            if source is None or source[0] != "comb":
                continue
            self.wires.add(net)
            inputs = netlist.cell_inputs(source)
            names = {pin: self.name(netlist, bit) for pin, bit in inputs.items()}
            if source[2] == "assign":
                expression = names["A"]
            else:
                expression = verilog_expression(netlist.library[source[2]]["outputs"][source[4]], names)
            self.lines.append(f"  wire {self.prefix}{safe(net)};")
            self.lines.append(f"  assign {self.prefix}{safe(net)} = {expression};")
            stack.extend(inputs.values())


def run_miter(inputs, body, count, directory, timeout):
    ports = sorted(inputs) + [f"equal_{index}" for index in range(count)]
    lines = ["module miter(" + ", ".join(ports) + ");"]
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output equal_{index};" for index in range(count)]
    lines += body + ["endmodule", ""]
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "miter.v"), "w") as handle:
        handle.write("\n".join(lines))
    script = ["read_verilog miter.v", "hierarchy -top miter", "opt_clean"]
    for index in range(count):
        script.append(f"log PROOF {index}")
        script.append(f"sat -prove equal_{index} 1 -timeout {timeout}")
    log = run_yosys("\n".join(script) + "\n", directory)
    results = ["undecided"] * count
    for index, text in re.findall(r"PROOF (\d+)\n(.*?)(?=PROOF \d+\n|\Z)", log, re.S):
        if "no model found: SUCCESS!" in text:
            results[int(index)] = "proved"
        elif "model found: FAIL!" in text:
            results[int(index)] = "failed"
        elif "timeout" in text.lower() or "timed out" in text.lower():
            results[int(index)] = "timeout"
    return results


def prove(base, patched, candidates, directory, timeout):
    if not candidates:
        return []
    base_side = Writer("b_")
    patched_side = Writer("p_")
    checks = []
    for index, (patched_net, base_net, inverted) in enumerate(candidates):
        patched_side.cone(patched, patched_net)
        base_side.cone(base, base_net)
        left = patched_side.name(patched, patched_net)
        right = base_side.name(base, base_net)
        operator = "^" if inverted else "~^"
        checks.append(f"  assign equal_{index} = {left} {operator} {right};")
    inputs = set(base_side.leaves.values()) | set(patched_side.leaves.values())
    return run_miter(inputs, base_side.lines + patched_side.lines + checks, len(candidates), directory, timeout)


def check_rebuilt(base, patched, roots, cuts, directory, timeout):
    # The cone as it will be built, fed from the base nets at its cut points,
    # must give every root the patched netlist's function.
    base_side = Writer("b_")
    cut_names = {net: ("cut_" + safe(cut["base"]), cut["inverted"]) for net, cut in cuts.items()}
    lines = []
    for name in sorted({cut["base"] for cut in cuts.values()}):
        base_side.cone(base, name)
        lines.append(f"  wire cut_{safe(name)};")
        lines.append(f"  assign cut_{safe(name)} = {base_side.name(base, name)};")
    built = Writer("c_", cut_names)
    reference = Writer("p_")
    checks = []
    keys = sorted(roots)
    for index, key in enumerate(keys):
        built.cone(patched, roots[key])
        reference.cone(patched, roots[key])
        left = built.name(patched, roots[key])
        right = reference.name(patched, roots[key])
        checks.append(f"  assign equal_{index} = {left} ~^ {right};")
    inputs = (set(base_side.leaves.values()) | set(built.leaves.values()) | set(reference.leaves.values())) \
        - {name for name, _ in cut_names.values()}
    body = base_side.lines + lines + built.lines + reference.lines + checks
    return dict(zip(keys, run_miter(inputs, body, len(keys), directory, timeout)))


def mapped(path):
    counts = {}
    for line in open(path):
        match = re.match(r"\s*(\$_\w+_)\s+(\d+)\s*$", line) or re.match(r"\s*(\d+)\s+(\$_\w+_)\s*$", line)
        if match:
            name, count = match.groups() if match.group(1).startswith("$") else match.groups()[::-1]
            counts[POOL_NAMES.get(name, name)] = int(count)
    return counts


def map_cone(patched, roots, cuts, directory, new=()):
    writer = Writer("c_", {net: ("cut_" + safe(cut["base"]), cut["inverted"]) for net, cut in cuts.items()})
    for net in sorted(roots.values()):
        writer.cone(patched, net)
    outputs = {"root_" + safe(key): writer.name(patched, net) for key, net in roots.items()}

    # A new register comes as a spare flop, which has QN alone. The kit's
    # flops keep IQN as their state, so QN gives the state as it is.
    flops = {patched.state_key(name): name for name in new}
    inputs = set()
    inverters = []
    for key, name in writer.leaves.items():
        if key in flops:
            inputs.add("qn_" + safe(flops[key]))
            inverters.append(f"  wire {name};")
            inverters.append(f"  assign {name} = qn_{safe(flops[key])};")
        else:
            inputs.add(name)
    inputs = sorted(inputs)
    lines = ["module cone(" + ", ".join(inputs + sorted(outputs)) + ");"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in sorted(outputs)]
    lines += inverters
    lines += writer.lines
    lines += [f"  assign {name} = {expression};" for name, expression in sorted(outputs.items())]
    lines += ["endmodule", ""]
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "cone.v"), "w") as handle:
        handle.write("\n".join(lines))
    prepare = "read_verilog cone.v\nhierarchy -top cone\nproc\nopt\ntechmap\nopt\n"
    script = (prepare + f"abc -g {POOL_GATES}\nopt_clean\ntee -o pool.stat stat\nwrite_json pool.json\n"
              "design -reset\n" + prepare + "abc -g NAND,NOR\nopt_clean\ntee -o nand_nor.stat stat\n")
    run_yosys(script, directory)
    return mapped(os.path.join(directory, "pool.stat")), mapped(os.path.join(directory, "nand_nor.stat"))


POOL_PINS = {
    "$_NAND_": ("NAND2", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2", {"A": "A", "B": "B"}),
    "$_NOT_": ("INV", {"A": "A"}),
    "$_AOI3_": ("AOI21", {"A": "A1", "B": "A2", "C": "B"}),
    "$_OAI3_": ("OAI21", {"A": "A1", "B": "A2", "C": "B"}),
    "$_XOR_": ("XOR2", {"A": "A", "B": "B"}),
    "$_XNOR_": ("XNOR2", {"A": "A", "B": "B"}),
}


def pool_netlist(directory, place, roots, cuts, new):
    # Gates of one share on the pool's cells, with nets named after the base
    # net at a cut, the spare flop's QN of a new register, or the root.
    module = json.load(open(os.path.join(directory, "pool.json")))["modules"]["cone"]
    by_safe = {"cut_" + safe(cut["base"]): "base:" + cut["base"] for cut in cuts.values()}
    by_safe.update({"qn_" + safe(name): "qn:" + name for name in new})
    by_safe.update({"root_" + safe(key): "root:" + key for key in roots})
    names = {}
    for name, port in module["ports"].items():
        if name not in by_safe:
            raise Failure(f"cone port {name} of share {place} has no base net")
        if port["direction"] == "input":
            names[port["bits"][0]] = by_safe[name]
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            bit = port["bits"][0]
            if isinstance(bit, str):
                raise Failure(f"root {by_safe[name]} of share {place} is a constant")
            outputs[by_safe[name]] = bit
    gates = []
    driven = {}
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        if cell["type"] not in POOL_PINS:
            raise Failure(f"share {place} maps onto {cell['type']}")
        kind, pins = POOL_PINS[cell["type"]]
        driven[cell["connections"]["Y"][0]] = index
        gates.append({"type": kind, "pins": {pins[pin]: cell["connections"][pin][0] for pin in pins},
                      "output": cell["connections"]["Y"][0]})
    # a root driven by a gate takes the root's name, and another net stays internal
    for root, bit in sorted(outputs.items()):
        if bit in driven and bit not in names:
            names[bit] = root
        elif bit in names:
            raise Failure(f"root {root} of share {place} is a cut net or another root; it needs a buffer")
    for gate in gates:
        for pin, bit in list(gate["pins"].items()) + [("Y", gate["output"])]:
            if isinstance(bit, str):
                raise Failure(f"share {place} has a constant on a gate pin")
            names.setdefault(bit, f"wire:{place}_{bit}")
        gate["pins"] = {pin: names[bit] for pin, bit in gate["pins"].items()}
        gate["pins"]["Y"] = names[gate.pop("output")]
    return gates


# Main flow

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--words", type=int, default=128, help="64-bit words of random states")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=60, help="seconds per proof")
    parser.add_argument("--expect-new", default=None,
                        help="comma-separated names of exactly the registers that the change adds")
    parser.add_argument("--expect-changed", default=None,
                        help="comma-separated names of exactly the registers whose next state changes")
    parser.add_argument("--expect-equal", action="store_true",
                        help="pass only where no register or endpoint differs (a changed netlist against its target)")
    parser.add_argument("--ignore", default=r"^port:scan_out",
                        help="endpoints left out of the comparison (regular expression)")
    parser.add_argument("--share", action="append", default=[], metavar="PLACE=REGEX",
                        help="map the roots of the registers that match REGEX together as PLACE's share")
    parser.add_argument("--alternatives", type=int, default=16,
                        help="base nets tried for each cut, the proved ones of the first's polarity kept")
    parser.add_argument("--work", default=None)
    options = parser.parse_args()
    started = time.time()

    library = read_liberty(options.liberty)
    forced = {"port:scan_en": 0}
    exclude = ("spare_",)
    base = Netlist(options.base, library, options.words, options.seed, forced, exclude)
    patched = Netlist(options.patched, library, options.words, options.seed, forced, exclude)
    print(f"read: base {len(base.registers)} registers, patched {len(patched.registers)} registers,"
          f" {time.time() - started:.1f} s")

    # registers and endpoints
    pairs, new, removed = match_registers(base, patched)
    print(f"renamed registers matched by function: {len(pairs)}")
    for patched_name, base_name in sorted(pairs.items()):
        print(f"  {base_name} -> {patched_name}")
    if removed:
        raise Failure("base registers with no counterpart: " + ", ".join(removed))
    changed = []
    for name in sorted(patched.registers):
        if name in new:
            continue
        base_name = pairs.get(name, name)
        if base.next_state(base_name) != patched.next_state(name):
            changed.append(name)
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    changed_points = []
    for key, net in sorted(patched_points.items()):
        if re.search(options.ignore, key):
            continue
        if key not in base_points:
            raise Failure("endpoint missing in base: " + key)
        if base.value(base_points[key]) != patched.value(net):
            changed_points.append(key)
    print(f"new registers: {', '.join(new) or 'none'}")
    print(f"changed registers: {', '.join(changed) or 'none'}")
    print(f"changed outputs and macro inputs: {', '.join(changed_points) or 'none'}")
    for label, option, found in (("new", options.expect_new, new), ("changed", options.expect_changed, changed)):
        if option is None:
            continue
        expected = sorted(name for name in option.split(",") if name)
        if expected != sorted(found):
            raise Failure(f"{label} registers differ from the expected ones: "
                          f"missing {sorted(set(expected) - set(found))}, extra {sorted(set(found) - set(expected))}")
    if options.expect_equal:
        if new or changed or changed_points or removed:
            raise Failure("the netlists differ")
        print(f"equal: {len(patched.registers)} registers and {len(patched_points)} endpoints on "
              f"{base.width} random states, {time.time() - started:.1f} s")
        with open(options.json, "w") as handle:
            json.dump({"equal": True, "registers": len(patched.registers), "endpoints": len(patched_points),
                       "patterns": base.width, "renamed": len(pairs)}, handle, indent=2)
            handle.write("\n")
        return
    if not new and not changed and not changed_points:
        raise Failure("no change found between the netlists")

    roots = {}
    for name in new + changed:
        for pin, net in patched.next_inputs(name).items():
            roots[f"{name}/{pin}"] = net
        enables = patched.enables(name)
        if name in changed:
            before = base.enables(pairs.get(name, name))
            if gate_function(base, before) == gate_function(patched, enables):
                enables = []
        for index, net in enumerate(enables):
            roots[f"{name}/enable{index}"] = net
    for key in changed_points:
        roots[key] = patched_points[key]

    # base signatures
    table = {}
    preference = {"comb": 0, "reg": 1, "macro": 2, "port": 3}
    for net, source in base.driver.items():
        if source[0] == "gate":
            continue
        value = base.value(net)
        if value in (0, base.mask):
            continue
        table.setdefault(value, []).append(net)
    for value in table:
        table[value].sort(key=lambda net: (preference[base.driver[net][0]], net))

    leaves = {}
    for net, source in base.driver.items():
        if source[0] in ("port", "reg", "macro"):
            leaves.setdefault((base.leaf_key(net), source[-1]), []).append(net)

    base_ports = set(base.inputs) | set(base.outputs)

    def candidates(net):
        source = patched.driver.get(net)
        if source is not None and source[0] in ("port", "reg", "macro"):
            same = leaves.get((patched.leaf_key(net), source[-1]), [])
            if same:
                return [(net, same[0], False)]
        value = patched.value(net)
        if value in (0, patched.mask):
            return []
        found = [(net, match, False) for match in table.get(value, [])]
        found += [(net, match, True) for match in table.get(patched.mask ^ value, [])]

        # Same name first, so that a reset or enable copy stays the one the patched netlist uses,
        # and port nets last, since no tap may go on them.
        def rank(candidate):
            match = candidate[1]
            return (match in base_ports, match != net, candidate[2], base.driver[match][0] != "reg", match)
        return sorted(found, key=rank)[:options.alternatives]

    new_leaves = {patched.state_key(name) for name in new}
    cuts = {}
    refused = []
    work = os.path.abspath(options.work or tempfile.mkdtemp(prefix="cone_"))
    os.makedirs(work, exist_ok=True)
    frontier = set(roots.values())
    explored = set()
    rounds = 0
    while frontier:
        rounds += 1
        pending = []
        descend = set()
        stack = sorted(frontier, reverse=True)
        while stack:
            net = stack.pop()
            if net in explored:
                continue
            explored.add(net)
            if constant_net(net):
                continue
            found = candidates(net)
            if found:
                pending.extend(found)
                continue
            source = patched.driver.get(net)
            if source is not None and source[0] == "reg" and patched.state_key(source[1]) in new_leaves:
                continue
            if source is None or source[0] != "comb":
                raise Failure(f"no base net with the function of {net} ({patched.leaf_key(net)})")
            stack.extend(sorted(patched.cell_inputs(source).values(), reverse=True))
        results = prove(base, patched, pending, os.path.join(work, f"proof_{rounds}"), options.timeout)
        decided = {}
        for (net, match, inverted), result in zip(pending, results):
            if result == "proved" and net not in decided:
                decided[net] = {"patched": net, "base": match, "inverted": inverted, "proof": result,
                                "alternatives": []}
            elif result == "proved" and decided[net]["inverted"] == inverted:
                decided[net]["alternatives"].append(match)
            elif result != "proved":
                refused.append({"patched": net, "base": match, "inverted": inverted, "proof": result})
        cuts.update(decided)
        frontier = set()
        for net in sorted({net for net, _, _ in pending} - set(decided)):
            source = patched.driver.get(net)
            if source is None or source[0] != "comb":
                raise Failure(f"leaf {net} has no proved base net")
            frontier.update(bit for bit in patched.cell_inputs(source).values() if bit not in explored)
        print(f"round {rounds}: {len(pending)} candidates, {len(decided)} proved,"
              f" {len(pending) - sum(1 for r in results if r == 'proved')} refused")

    # remaining cone
    stop = set(cuts)
    cone_cells = {}
    stack = sorted(roots.values(), reverse=True)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in stop:
            continue
        seen.add(net)
        source = patched.driver.get(net)
        if source is None or source[0] != "comb":
            continue
        cone_cells[source[1]] = source
        stack.extend(patched.cell_inputs(source).values())
    by_type = Counter(re.sub(r"_ASAP7_75t_\w+$", "", source[2]) for source in cone_cells.values())

    rebuilt = check_rebuilt(base, patched, roots, cuts, os.path.join(work, "rebuilt"), options.timeout)
    wrong = [key for key, result in rebuilt.items() if result != "proved"]
    if wrong:
        raise Failure("rebuilt cone differs from the patched netlist at " + ", ".join(wrong))

    pool, nand_nor = map_cone(patched, roots, cuts, os.path.join(work, "map"), new)
    places = [share.split("=", 1) for share in options.share]
    groups = {}
    for key, net in roots.items():
        register = key.rsplit("/", 1)[0]
        place = next((name for name, pattern in places if re.search(pattern, register)), register)
        groups.setdefault(place, {})[key] = net
    shares = {}
    netlist = {}
    for index, (register, members) in enumerate(sorted(groups.items())):
        directory = os.path.join(work, f"map_{index}")
        shares[register] = map_cone(patched, members, cuts, directory, new)[0]
        netlist[register] = {"roots": sorted(members),
                             "gates": pool_netlist(directory, register, members, cuts, new)}
    unknown = [name for name in pool if name not in POOL_NAMES.values()]
    if unknown:
        raise Failure("cone maps onto cells outside the pool: " + ", ".join(unknown))

    # report
    for cut in cuts.values():
        cut["base_is_port"] = cut["base"] in base.inputs or cut["base"] in base.outputs
    print(f"cut points: {len(cuts)} proved, {len(refused)} candidates refused by the proof")
    for cut in sorted(cuts.values(), key=lambda cut: cut["patched"]):
        polarity = "inverted" if cut["inverted"] else "same"
        port = "port net" if cut["base_is_port"] else ""
        print(f"  {cut['patched']:32} <- {cut['base']:32} {polarity:8} {cut['proof']} {port}")
    print(f"rebuilt cone against the patched netlist: {len(rebuilt)} roots proved")
    print(f"remaining cone: {len(cone_cells)} cells of the patched netlist")
    for kind, count in sorted(by_type.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {kind:12} {count}")
    print(f"on the pool's gates ({POOL_GATES}): {sum(pool.values())} cells")
    for kind, count in sorted(pool.items()):
        print(f"  {kind:12} {count}")
    print(f"on NAND2 and NOR2 alone: {sum(nand_nor.values())} cells, {nand_nor}")
    print("each share of the cone alone, on the pool's gates:")
    for register, counts in sorted(shares.items()):
        print(f"  {register:44} {sum(counts.values()):4}  {counts}")
    print(f"flops: {len(new)} new")
    report = {
        "base": os.path.abspath(options.base),
        "patched": os.path.abspath(options.patched),
        "patterns": base.width,
        "renamed": [{"base": base_name, "patched": name} for name, base_name in sorted(pairs.items())],
        "new_registers": new,
        "changed_registers": changed,
        "changed_endpoints": changed_points,
        "roots": roots,
        "cut_points": sorted(cuts.values(), key=lambda cut: cut["patched"]),
        "refused": refused,
        "rebuilt": rebuilt,
        "cone": {
            "cells": [{"instance": name, "type": source[2], "output": source[4], "net": source[3][source[4]],
                       "inputs": patched.cell_inputs(source)} for name, source in sorted(cone_cells.items())],
            "by_type": dict(by_type),
            "pool": pool,
            "nand_nor": nand_nor,
            "by_share": shares,
            "flops": new,
        },
        "shares": netlist,
        "seconds": round(time.time() - started, 1),
    }
    with open(options.json, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    print(f"done in {time.time() - started:.1f} s, {options.json}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
