# Liberty view of a block from write_timing_model's models and the
# characterisation that flow/lib/abstract.tcl writes beside them

import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("characterisation", help="file written by flow/lib/abstract.tcl")
parser.add_argument("output", help="Liberty view to write")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"view_liberty: {message}")


# Liberty as nested groups
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if not isinstance(item, Group) and item[0] == name:
                return item[1]
        return None

    def set(self, name, value, complex_value=False):
        for index, item in enumerate(self.items):
            if not isinstance(item, Group) and item[0] == name:
                self.items[index] = (name, value, complex_value)
                return
        position = len([item for item in self.items if not isinstance(item, Group)])
        self.items.insert(position, (name, value, complex_value))


token_pattern = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = token_pattern.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                fail(f"cannot read Liberty near: {rest[:60]}")
            return
        position = match.end()
        yield next(part for part in match.groups() if part is not None)


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def statement_list(group):
        while position < len(stream) and stream[position] != "}":
            name = take()
            marker = take()
            if marker == ":":
                words = []
                while stream[position] != ";":
                    words.append(take())
                take()
                group.items.append((name, " ".join(words), False))
            elif marker == "(":
                words = []
                while stream[position] != ")":
                    words.append(take())
                take()
                if stream[position] == "{":
                    take()
                    child = Group(name, "".join(words))
                    statement_list(child)
                    if take() != "}":
                        fail(f"group {name} not closed")
                    group.items.append(child)
                else:
                    if stream[position] == ";":
                        take()
                    group.items.append((name, "".join(words), True))
            else:
                fail(f"unexpected '{marker}' after {name}")

    top = Group("file", "")
    statement_list(top)
    libraries = top.groups("library")
    if len(libraries) != 1:
        fail("expected one library group")
    return libraries[0]


def emit(group, depth, lines):
    pad = "  " * depth
    lines.append(f"{pad}{group.kind} ({group.name}) {{")
    for item in group.items:
        if isinstance(item, Group):
            emit(item, depth + 1, lines)
        else:
            name, value, complex_value = item
            if complex_value:
                value = value.replace("\\\n", f"\\\n{pad}    ")
                lines.append(f"{pad}  {name} ({value});")
            else:
                lines.append(f"{pad}  {name} : {value};")
    lines.append(f"{pad}}}")


def numbers(text):
    return [float(word) for word in text.strip('"').split(",")]


def quoted(values):
    return '"' + ", ".join(f"{value:.4f}" for value in values) + '"'


def table(template, indices, rows):
    # Rows follow the clock edges, whatever order the characterisation gives
    order = sorted(range(len(indices[0])), key=lambda k: indices[0][k])
    first = [indices[0][k] for k in order]
    if any(later <= earlier for earlier, later in zip(first, first[1:])):
        fail(f"{template[0]}: two clock rows have the same edge: {indices[0]}")
    indices = [first] + list(indices[1:])
    rows = [rows[k] for k in order]
    group = Group(template[0], template[1])
    for number, index in enumerate(indices, 1):
        group.items.append((f"index_{number}", quoted(index), True))
    if len(indices) == 1:
        group.items.append(("values", quoted(rows), True))
    else:
        group.items.append(("values", ", \\\n".join(quoted(row) for row in rows), True))
    return group


def set_capacitance(pin, early, late):
    pin.set("capacitance", f"{late:.4f}")
    for edge in ("rise", "fall"):
        pin.set(f"{edge}_capacitance", f"{late:.4f}")
        pin.set(f"{edge}_capacitance_range", f"{early:.4f}, {late:.4f}", True)


def pins(cell):
    found = {}
    for pin in cell.groups("pin"):
        found[pin.name.strip('"')] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            found[pin.name.strip('"')] = pin
    return found


def interpolate(x, xs, ys):
    if x <= xs[0]:
        return ys[0]
    if x >= xs[-1]:
        return ys[-1]
    k = bisect.bisect_right(xs, x)
    return ys[k - 1] + (ys[k] - ys[k - 1]) * (x - xs[k - 1]) / (xs[k] - xs[k - 1])


def extrapolate(x, xs, ys):
    # Linear between the two nearest points, and beyond the ends along the
    # end segments
    k = min(max(bisect.bisect_right(xs, x), 1), len(xs) - 1)
    return ys[k - 1] + (ys[k] - ys[k - 1]) * (x - xs[k - 1]) / (xs[k] - xs[k - 1])


def base_curve(group, name):
    # write_timing_model indexes an output's table by its driver's loads:
    # the template's for most pins, the driver cell's own for an output
    # behind a larger kit buffer (run 27: scan_out[8] and scan_out[9] behind
    # BUFx4 repeaters, 2.88 to 184.32 fF against the template's 1.44 to
    # 92.16 fF). Values are read at the load they were written for.
    values = numbers(group.attribute("values"))
    index = group.attribute("index_1")
    loads = numbers(index) if index is not None else load_index
    if len(loads) != len(values) or len(loads) < 2:
        fail(f"{name}: {group.kind} has {len(values)} values on {len(loads)} loads")
    return loads, values


# Characterisation
settings = {}
bases = {}
clock_slews = {}
driver_delays = {}
capacitance = {}
supplies = set()
checks = {}
outputs = {}
with open(arguments.characterisation) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind in ("design", "corner", "generator", "database", "clock_driver"):
                settings[kind] = " ".join(words[1:])
            elif kind in ("data_edges", "loads"):
                settings[kind] = [float(word) for word in words[1:]]
            elif kind == "clock_ramps":
                settings[kind] = words[1:]
            elif kind == "data_limit":
                settings[kind] = float(words[1])
            elif kind == "clock_edge":
                clock_slews.setdefault(words[1], {})[words[2]] = [float(word) for word in words[3:7]]
            elif kind == "clock_driver_delay":
                driver_delays[(words[1], words[2], words[3])] = [float(word) for word in words[4:8]]
            elif kind == "base":
                bases[words[1]] = words[2]
            elif kind == "supply":
                supplies.add(words[1])
            elif kind == "capacitance":
                capacitance[words[1]] = (float(words[2]), float(words[3]))
            elif kind == "check":
                pin, clock, role, edge, ramp = words[1:6]
                data_edge, value = float(words[6]), float(words[7])
                checks.setdefault((pin, clock, role), {})[(edge, ramp, data_edge)] = value
            elif kind == "output":
                pin, clock, edge, ramp = words[1:5]
                load, analysis = float(words[5]), words[6]
                delay, slew = float(words[7]), float(words[8])
                outputs.setdefault((pin, clock, analysis), {})[(edge, ramp, load)] = (delay, slew)
            else:
                fail(f"{arguments.characterisation}:{number}: unknown line kind {kind}")
        except (IndexError, ValueError):
            fail(f"{arguments.characterisation}:{number}: cannot read '{line.strip()}'")

for key in ("design", "corner", "generator", "data_edges", "data_limit", "clock_ramps", "clock_driver", "loads"):
    if key not in settings:
        fail(f"{arguments.characterisation} gives no {key}")
data_edges = settings["data_edges"]
ramps = settings["clock_ramps"]
if data_edges[-1] != settings["data_limit"]:
    fail("the last data edge must be the limit")
if sorted(bases) != sorted(ramps):
    fail("one base model is expected for each clock ramp")
if not clock_slews:
    fail("no clock edges characterised")

# Edges at each clock pin, by ramp, early and late, as the clock pin's
# buffer gives them into the pin's capacitance. Each table is indexed by the
# edge that the level above looks it up with: the early one for setup and
# early arcs, the late one for hold and late arcs.
columns = (("early", "rise"), ("early", "fall"), ("late", "rise"), ("late", "fall"))
clock_index = {}
for port, slews in clock_slews.items():
    for column, (analysis, edge) in enumerate(columns):
        clock_index[(port, analysis, edge)] = [slews[ramp][column] for ramp in ramps]


# Delay of the clock pin's buffer into the pin's capacitance, which the level
# above adds itself, so every arc is written from the pin. The checks were
# measured with the derates and the rest without.
def driver_delay(port, ramp, setting, analysis, edge):
    key = (port, ramp, setting)
    if key not in driver_delays:
        fail(f"{port}: no {setting} delay of the clock pin's buffer at a {ramp} ps ramp")
    return driver_delays[key][columns.index((analysis, edge))]


def clock_limit(port):
    return int(10 * max(clock_index[(port, "late", "rise")])) / 10


models = {ramp: None for ramp in ramps}
for ramp in ramps:
    with open(bases[ramp]) as source:
        models[ramp] = parse(source.read())
library = models[ramps[0]]
cells = library.groups("cell")
if len(cells) != 1:
    fail("expected one cell in the base model")
cell = cells[0]
base_pins = pins(cell)
ramp_timings = {ramp: {name: pin.groups("timing") for name, pin in pins(models[ramp].groups("cell")[0]).items()}
                  for ramp in ramps}

# Templates, whose indices each table repeats with its own clock's edges
library_templates = library.groups("lu_table_template")
load_index = None
for template in library_templates:
    if template.attribute("variable_1") == "total_output_net_capacitance":
        load_index = numbers(template.attribute("index_1"))
if load_index is None:
    fail("the base model has no load template")
if load_index != settings["loads"]:
    fail("the characterised loads differ from the base model's")
first_clock = sorted(clock_index[(sorted(clock_slews)[0], "late", "rise")])
templates = [
    ("view_check", ["related_pin_transition", "constrained_pin_transition"], [first_clock, data_edges]),
    ("view_clock", ["input_net_transition"], [first_clock]),
    ("view_output", ["input_net_transition", "total_output_net_capacitance"], [first_clock, load_index]),
]
# The base's load templates serve none of the tables below
insert_at = library.items.index(library_templates[0])
library.items = [item for item in library.items if not (isinstance(item, Group) and item.kind == "lu_table_template")]
for name, variables, indices in reversed(templates):
    template = Group("lu_table_template", name)
    for number, variable in enumerate(variables, 1):
        template.items.append((f"variable_{number}", variable, False))
    for number, index in enumerate(indices, 1):
        template.items.append((f"index_{number}", quoted(index), True))
    library.items.insert(insert_at, template)

library.set("comment", f'"Generated by {settings["generator"]} from {settings.get("database", "the final database")}: '
            f'checks with the level\'s derates at data edges of {data_edges[0]:g} to {data_edges[-1]:g} ps and '
            f'clock edges from {settings["clock_driver"]} at ramps of {ramps[0]} to {ramps[-1]} ps, '
            f'early and late clock-to-output arcs"')

# Pins
clock_ports = set(clock_slews)
for name, pin in base_pins.items():
    if (pin.attribute("clock") == "true") != (name in clock_ports):
        fail(f"{name}: write_timing_model and the characterisation differ on whether it is a clock")

found_checks = set()
for name, pin in base_pins.items():
    if name in supplies:
        if pin.groups("timing"):
            fail(f"supply pin {name} has timing arcs")
        continue
    direction = pin.attribute("direction")
    timings = pin.groups("timing")
    kept = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")]

    if name in clock_ports:
        pin.items = kept
        set_capacitance(pin, *capacitance[name])
        pin.set("max_transition", f"{clock_limit(name):g}")
        for number, timing in enumerate(timings):
            arc = Group("timing", "")
            arc.items = [item for item in timing.items if not isinstance(item, Group)]
            for model in timing.groups("cell_rise") + timing.groups("cell_fall"):
                values = []
                for ramp in ramps:
                    other = ramp_timings[ramp][name][number]
                    if other.attribute("timing_type") != timing.attribute("timing_type"):
                        fail(f"{name}: clock arcs differ between the base models")
                    edge = "rise" if model.kind == "cell_rise" else "fall"
                    analysis = "early" if timing.attribute("timing_type") == "min_clock_tree_path" else "late"
                    values.append(numbers(other.groups(model.kind)[0].attribute("values"))[0]
                                  - driver_delay(name, ramp, "plain", analysis, edge))
                arc.items.append(table((model.kind, "view_clock"), [clock_index[(name, analysis, edge)]], values))
            pin.items.append(arc)
        continue

    if direction == "input":
        if name not in capacitance:
            fail(f"no capacitance measured for input {name}")
        pin.items = kept
        set_capacitance(pin, *capacitance[name])
        pin.set("max_transition", f"{settings['data_limit']:g}")
        base_arcs = set()
        for timing in timings:
            kind = timing.attribute("timing_type")
            if kind not in ("setup_rising", "hold_rising"):
                fail(f"{name}: timing type {kind} is not characterised")
            base_arcs.add((timing.attribute("related_pin").strip('"'), kind.split("_")[0]))
        own_arcs = {(clock, role) for (pin_name, clock, role) in checks if pin_name == name}
        if base_arcs != own_arcs:
            fail(f"{name}: write_timing_model gives arcs {sorted(base_arcs)}, the characterisation {sorted(own_arcs)}")
        for clock, role in sorted(own_arcs):
            values = checks[(name, clock, role)]
            arc = Group("timing", "")
            arc.items.append(("related_pin", f'"{clock}"', False))
            arc.items.append(("timing_type", f"{role}_rising", False))
            for edge in ("rise", "fall"):
                rows = []
                analysis = "early" if role == "setup" else "late"
                for ramp in ramps:
                    # Setup is captured on the early clock and hold on the late
                    pin_delay = driver_delay(clock, ramp, "derated", analysis, "rise")
                    row = []
                    for data_edge in data_edges:
                        if (edge, ramp, data_edge) not in values:
                            fail(f"{name}: no {role} value for a {edge} with {ramp} on the clock, data edge {data_edge:g}")
                        value = values[(edge, ramp, data_edge)]
                        row.append(value + pin_delay if role == "setup" else value - pin_delay)
                    rows.append(row)
                arc.items.append(table((f"{edge}_constraint", "view_check"),
                                       [clock_index[(clock, analysis, "rise")], data_edges], rows))
            pin.items.append(arc)
            found_checks.add((name, clock, role))
        continue

    if direction == "output":
        # The arcs count the net inside, so the pin adds no load of its own.
        # The driver inside was characterised up to the template's last load,
        # its net inside included.
        pin.items = kept
        pin.set("capacitance", "0.0000")
        pin.set("max_transition", f"{settings['data_limit']:g}")
        if name not in capacitance:
            fail(f"no capacitance measured for output {name}")
        limit = load_index[-1] - capacitance[name][1]
        for number, timing in enumerate(timings):
            if timing.attribute("timing_type") != "rising_edge":
                fail(f"{name}: timing type {timing.attribute('timing_type')} is not expected on an output")
            clock = timing.attribute("related_pin").strip('"')
            # OpenSTA keeps two arcs between the same pins only when their
            # conditions differ, so the early arc carries an sdf_cond of its
            # own. Max paths then take the late arc and min paths the early.
            for analysis in ("late", "early"):
                own = outputs.get((name, clock, analysis))
                if own is None:
                    fail(f"{name}: no {analysis} clock-to-output characterised from {clock}")
                arc = Group("timing", "")
                arc.items = [item for item in timing.items if not isinstance(item, Group)]
                if analysis == "early":
                    arc.items.append(("sdf_cond", '"early"', False))
                for kind, edge, column in (("cell_rise", "rise", 0), ("rise_transition", "rise", 1),
                                           ("cell_fall", "fall", 0), ("fall_transition", "fall", 1)):
                    rows = []
                    for ramp in ramps:
                        other = ramp_timings[ramp][name][number]
                        base_loads, base = base_curve(other.groups(kind)[0], name)
                        row = []
                        for load in load_index:
                            key = (edge, ramp, load)
                            if key not in own:
                                fail(f"{name}: no {analysis} {edge} characterised with a {ramp} ps clock, load {load:g}")
                            # write_timing_model gives at most the late arc,
                            # read at the same load on its own table
                            base_value = extrapolate(load, base_loads, base)
                            if column == 0 and analysis == "late" and own[key][column] < base_value - 1.0:
                                fail(f"{name}: late {kind} {own[key][column]:.2f} ps with a {ramp} ps clock, "
                                     f"load {load:g}, where write_timing_model gives {base_value:.2f} ps")
                            value = own[key][column]
                            if column == 0:
                                value -= driver_delay(clock, ramp, "plain", analysis, "rise")
                            row.append(value)
                        rows.append(row)
                    arc.items.append(table((kind, "view_output"),
                                           [clock_index[(clock, analysis, "rise")], load_index], rows))
                    if kind.endswith("transition"):
                        slowest = [max(row[k] for row in rows) for k in range(len(load_index))]
                        # An edge over the limit at every load leaves no load
                        # for the level above, which its capacitance check shows
                        if slowest[0] > settings["data_limit"]:
                            if limit > 0.0:
                                print(f"view_liberty: {name} has a {slowest[0]:.1f} ps edge at {load_index[0]:g} fF, "
                                      f"over {settings['data_limit']:g} ps, so its max_capacitance is 0")
                            limit = 0.0
                        elif slowest[-1] > settings["data_limit"]:
                            k = bisect.bisect_left(slowest, settings["data_limit"])
                            load = interpolate(settings["data_limit"], slowest[k - 1:k + 1], load_index[k - 1:k + 1])
                            limit = min(limit, load)
                pin.items.append(arc)
        pin.set("max_capacitance", f"{limit:.4f}")
        continue

    fail(f"{name}: direction {direction} is not expected")

missing = set(checks) - found_checks
if missing:
    fail(f"characterised pins missing from the base model: {sorted(missing)[:5]}")

lines = [
    f"/* {settings['design']} at {settings['corner']}, generated by {settings['generator']} */",
]
emit(library, 0, lines)
with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"view_liberty: wrote {arguments.output}: {len(base_pins)} pins, {len(found_checks)} check arcs")
