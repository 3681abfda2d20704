#!/usr/bin/env python3
"""Spare cells for a metal-only change: assignment, buffering and scan links."""
import argparse
import json
import re
import sys

KINDS = {
    "NAND2x1": "NAND2", "NOR2x1": "NOR2", "INVx1": "INV", "AOI21x1": "AOI21", "OAI21x1": "OAI21",
    "XOR2x1": "XOR2", "XNOR2x1": "XNOR2", "BUFx2": "BUFx2", "BUFx4f": "BUFx4f", "SDFHx1": "SDFH",
}
# longest reach from a driver to any of its loads, um (specification, Metal-only changes)
REACH = {"BUFx2": 150.0, "BUFx4f": 170.0}
GATE_REACH = 90.0
# setup slack at SS that a tapped net must keep: the flow's +10 ps and
# 20 ps for the tap's wire and pin
TAP_SLACK = 30.0
# um of wire worth one ps by which a scan neighbour's clock comes late
SKEW_WEIGHT = 2.0
SPINE_STEP = 150.0


class Failure(Exception):
    pass


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def unescape(name):
    return name.replace("\\", "")


def read_points(path):
    spares, pins, registers, links, ports = {}, {}, {}, [], set()
    chain = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "spare":
            name, master, x, y, free = fields[1:6]
            clock = fields[6] if len(fields) > 6 else ""
            cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
            match = re.match(r"spare_([a-z]+)_(\d+(?:_\d+)?)_", name)
            spares[name] = {"name": name, "kind": KINDS.get(cell, cell), "at": (float(x), float(y)),
                            "free": free == "1", "clock": clock,
                            "place": match.group(1), "group": f"{match.group(1)}_{match.group(2)}"}
        elif kind == "pin":
            net, pin, x, y, direction = fields[1:6]
            pins.setdefault(unescape(net), []).append({"pin": unescape(pin), "at": (float(x), float(y)),
                                                       "out": direction == "out"})
        elif kind == "port":
            ports.add(unescape(fields[1]))
        elif kind == "register":
            name, pin, x, y, net = fields[1:6]
            registers.setdefault(unescape(name), {})[pin] = {"at": (float(x), float(y)), "net": unescape(net)}
        elif kind == "link":
            before, after, net, x, y, enable = fields[1:7]
            links.append({"before": unescape(before), "after": unescape(after), "net": unescape(net),
                          "at": (float(x), float(y)), "enable": unescape(enable)})
        elif kind == "chain":
            chain = int(fields[1])
        else:
            raise Failure(f"unknown line in {path}: {line.strip()}")
    if chain is None:
        raise Failure(f"{path} has no chain line")
    return spares, pins, registers, links, ports


class Change:
    def __init__(self, cone, points, flop_places, share_places):
        self.cone = json.load(open(cone))
        self.spares, self.pins, self.registers, self.links, self.ports = read_points(points)
        self.flop_places = flop_places
        self.share_places = share_places
        self.gates = []
        for share, body in sorted(self.cone["shares"].items()):
            for index, gate in enumerate(body["gates"]):
                self.gates.append({"share": share, "kind": gate["type"], "pins": dict(gate["pins"]),
                                   "name": f"{share}_{index}", "spare": None})
        self.new = list(self.cone["new_registers"])
        self.alternatives = {}
        for cut in self.cone["cut_points"]:
            self.alternatives[cut["base"]] = [cut["base"]] + cut.get("alternatives", [])
        self.flops = {}
        self.buffers = []
        self.scan_loads = {}
        self.slacks = None
        self.link_points = {}

    # Nets and their members
    def net_members(self):
        members = {}
        for gate in self.gates:
            for pin, net in gate["pins"].items():
                members.setdefault(net, []).append((gate, pin))
        return members

    def driver_at(self, net):
        kind, _, name = net.partition(":")
        if kind == "base":
            drivers = [pin["at"] for pin in self.pins[name] if pin["out"]]
            if len(drivers) != 1:
                raise Failure(f"base net {name} has {len(drivers)} drivers")
            return drivers[0]
        if kind == "qn":
            return self.spares[self.flops[name]]["at"]
        if kind == "link":
            return self.link_points[net]
        return None

    def load_at(self, net):
        # fixed loads: a root ends at its register's D
        kind, _, name = net.partition(":")
        if net in self.scan_loads:
            return [self.scan_loads[net]]
        if kind == "root":
            register = name.rsplit("/", 1)[0]
            if register in self.flops:
                return [self.spares[self.flops[register]]["at"]]
            return [self.registers[register]["D"]["at"]]
        return []

    def tap(self, net, at):
        # a new load on a base net joins the nearest pin of the net or of a
        # net proved equal to it, among those with the setup slack for a tap
        name = net.partition(":")[2]
        options = self.alternatives.get(name, [name])
        if self.slacks is not None:
            options = [other for other in options if self.slacks.get(other, 0.0) >= TAP_SLACK] or options
        return min(((pin["at"], other) for other in options for pin in self.pins[other]),
                   key=lambda item: (distance(item[0], at), item[1]))

    def tap_point(self, net, at):
        return self.tap(net, at)[0]

    def anchor(self, net, at):
        if net.startswith("base:"):
            return self.tap_point(net, at)
        return self.driver_at(net)

    # Flops first: each new register takes the free flop of its place nearest
    # the base pins that its share reads
    def place_flops(self):
        taken = set()
        for register in sorted(self.new):
            place = next((place for pattern, place in self.flop_places if re.search(pattern, register)), None)
            if place is None:
                raise Failure(f"no place given for the new register {register}")
            share = next((share for share, body in self.cone["shares"].items()
                          if any(root.startswith(register + "/") for root in body["roots"])), None)
            points = []
            if share is not None:
                for gate in self.gates:
                    if gate["share"] != share:
                        continue
                    for net in gate["pins"].values():
                        if net.startswith("base:"):
                            points.append(self.driver_at(net))
            if not points:
                raise Failure(f"new register {register} reads no base net")
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            candidates = [spare for spare in self.spares.values()
                          if spare["kind"] == "SDFH" and spare["free"] and spare["place"] == place
                          and spare["name"] not in taken]
            if not candidates:
                raise Failure(f"no free spare flop at {place} for {register}")
            best = min(candidates, key=lambda spare: (distance(spare["at"], centre), spare["name"]))
            self.flops[register] = best["name"]
            taken.add(best["name"])

    # Relaxed places of the gates, each at the mean of its neighbours
    def relax(self, rounds=60):
        members = self.net_members()
        at = {}
        for gate in self.gates:
            points = [self.driver_at(net) for net in gate["pins"].values() if self.driver_at(net)]
            points += [point for net in gate["pins"].values() for point in self.load_at(net)]
            at[gate["name"]] = points[0] if points else (220.0, 110.0)
        for _ in range(rounds):
            moved = {}
            for gate in self.gates:
                points = []
                for pin, net in gate["pins"].items():
                    fixed = self.anchor(net, at[gate["name"]])
                    if fixed:
                        points.append(fixed)
                    points += self.load_at(net)
                    points += [at[other["name"]] for other, _ in members[net] if other is not gate]
                if points:
                    moved[gate["name"]] = (sum(p[0] for p in points) / len(points),
                                           sum(p[1] for p in points) / len(points))
            at.update(moved)
        return at

    # Star length of a net, driver to each load, with taps at the nearest pin
    def net_cost(self, net, members, where):
        driver = self.driver_at(net)
        loads = list(self.load_at(net))
        for gate, pin in members.get(net, []):
            point = where(gate)
            if pin == "Y":
                driver = point
            else:
                loads.append(point)
        if net.startswith("base:"):
            return sum(distance(self.tap_point(net, load), load) for load in loads)
        if driver is None:
            raise Failure(f"net {net} has no driver")
        return sum(distance(driver, load) for load in loads)

    def assign(self, passes=30):
        target = self.relax()
        members = self.net_members()
        free = {}
        for spare in sorted(self.spares.values(), key=lambda spare: spare["name"]):
            if spare["free"] and spare["kind"] != "SDFH":
                free.setdefault(spare["kind"], []).append(spare["name"])
        used = set()
        order = sorted(self.gates, key=lambda gate: (-sum(1 for net in gate["pins"].values()
                                                          if self.driver_at(net) or self.load_at(net)),
                                                     gate["name"]))
        # a share's gates stand at its own places while they have the cell,
        # and the spine's cells are kept for buffers
        need = {}
        for gate in self.gates:
            need[(gate["share"], gate["kind"])] = need.get((gate["share"], gate["kind"]), 0) + 1
        own = {}
        for gate in self.gates:
            key = (gate["share"], gate["kind"])
            if key in own:
                continue
            places = self.share_places.get(gate["share"], ())
            names = [name for name in free.get(gate["kind"], [])
                     if self.spares[name]["place"] in places or self.spares[name]["group"] in places]
            if len(names) < need[key] and names:
                # the nearest other groups make up the count
                centre = (sum(self.spares[name]["at"][0] for name in names) / len(names),
                          sum(self.spares[name]["at"][1] for name in names) / len(names))
                others = sorted((name for name in free.get(gate["kind"], []) if name not in names),
                                key=lambda name: (distance(self.spares[name]["at"], centre), name))
                names = names + others[:need[key] - len(names)]
            if len(names) < need[key]:
                raise Failure(f"share {gate['share']} needs {need[key]} {gate['kind']}, the pool has {len(names)} free")
            own[key] = names

        def allowed(gate):
            return own[(gate["share"], gate["kind"])]

        for gate in order:
            options = [name for name in allowed(gate) if name not in used]
            if not options:
                raise Failure(f"the pool has no free {gate['kind']} left for gate {gate['name']}")
            best = min(options, key=lambda name: (distance(self.spares[name]["at"], target[gate["name"]]), name))
            gate["spare"] = best
            used.add(best)

        def where(gate):
            return self.spares[gate["spare"]]["at"]

        def cost_of(gates):
            nets = {net for gate in gates for net in gate["pins"].values()}
            return sum(self.net_cost(net, members, where) for net in nets)

        # moves to free spares and swaps of like gates while the star length falls
        by_kind = {}
        for gate in self.gates:
            by_kind.setdefault(gate["kind"], []).append(gate)
        for _ in range(passes):
            improved = False
            for gate in self.gates:
                before = cost_of([gate])
                best = (before - 1e-6, None)
                original = gate["spare"]
                for name in allowed(gate):
                    if name in used:
                        continue
                    gate["spare"] = name
                    cost = cost_of([gate])
                    if cost < best[0]:
                        best = (cost, ("move", name))
                gate["spare"] = original
                for other in by_kind[gate["kind"]]:
                    if other is gate or other["spare"] not in allowed(gate) or gate["spare"] not in allowed(other):
                        continue
                    pair_before = cost_of([gate, other])
                    gate["spare"], other["spare"] = other["spare"], gate["spare"]
                    gain = pair_before - cost_of([gate, other])
                    gate["spare"], other["spare"] = other["spare"], gate["spare"]
                    if gain > 1e-6 and before - gain < best[0]:
                        best = (before - gain, ("swap", other))
                if best[1] is None:
                    continue
                improved = True
                action, value = best[1]
                if action == "move":
                    used.discard(gate["spare"])
                    gate["spare"] = value
                    used.add(value)
                else:
                    gate["spare"], value["spare"] = value["spare"], gate["spare"]
            if not improved:
                break
        self.used = used | set(self.flops.values())
        return sum(self.net_cost(net, members, where) for net in members)

    def driver_reach(self, net, members):
        for gate, pin in members[net]:
            if pin == "Y":
                return self.spares[gate["spare"]]["at"], REACH.get(gate["kind"], GATE_REACH)
        return self.driver_at(net), GATE_REACH

    # Long nets get free buffers from the driver toward the far loads, a hop
    # at most a buffer's reach apart
    def buffer_long_nets(self):
        members = self.net_members()
        changed = True
        count = 0
        while changed:
            changed = False
            members = self.net_members()
            for net in sorted(members):
                driver, reach = self.driver_reach(net, members)
                loads = [(gate, pin) for gate, pin in members[net] if pin != "Y"]
                if net.startswith("base:"):
                    far = [(gate, pin) for gate, pin in loads
                           if distance(self.tap_point(net, self.spares[gate["spare"]]["at"]),
                                       self.spares[gate["spare"]]["at"]) > reach]
                    if far:
                        points = [self.spares[gate["spare"]]["at"] for gate, _ in far]
                        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                        driver = self.tap_point(net, centre)
                else:
                    far = [(gate, pin) for gate, pin in loads
                           if distance(driver, self.spares[gate["spare"]]["at"]) > reach]
                fixed_far = [point for point in self.load_at(net) if distance(driver, point) > reach]
                if not far and not fixed_far:
                    continue
                if fixed_far:
                    raise Failure(f"net {net} reaches its register {distance(driver, fixed_far[0]):.0f} um away")
                points = [self.spares[gate["spare"]]["at"] for gate, _ in far]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                buffer = self.pick_buffer(driver, centre, reach)
                count += 1
                name = f"wire:buffer_{count}"
                self.gates.append({"share": "buffer", "kind": self.spares[buffer]["kind"],
                                   "pins": {"A": net, "Y": name}, "name": f"buffer_{count}", "spare": buffer})
                self.used.add(buffer)
                self.buffers.append(buffer)
                for gate, pin in far:
                    gate["pins"][pin] = name
                changed = True
                break
        return count

    def pick_buffer(self, start, goal, reach):
        options = [spare for spare in self.spares.values()
                   if spare["free"] and spare["kind"] in ("BUFx4f", "BUFx2") and spare["name"] not in self.used
                   and distance(start, spare["at"]) <= reach
                   and distance(spare["at"], goal) < distance(start, goal) - 1.0]
        if not options:
            raise Failure(f"no free buffer within {reach:.0f} um of ({start[0]:.1f}, {start[1]:.1f})"
                          f" on the way to ({goal[0]:.1f}, {goal[1]:.1f})")

        # the furthest step toward the loads that the buffer can still span
        def score(spare):
            span = REACH[spare["kind"]]
            left = distance(spare["at"], goal)
            return (max(0.0, left - span), left, spare["kind"] != "BUFx4f", spare["name"])
        return min(options, key=score)["name"]

    # Each new flop joins the clk chain at a nearby link whose flops' clocks
    # arrive about when its own does. A spare buffer on each side of it holds
    # the shift paths: run 34 read +4.1 ps of hold at FF into a new flop's
    # scan input with a buffer after it alone.
    def scan_links(self, arrivals):
        result = []
        taken = set()
        for register in sorted(self.flops):
            spare = self.flops[register]
            at = self.spares[spare]["at"]
            options = [link for link in self.links
                       if link["after"] not in taken and not link["before"].startswith("scan_in")]
            if arrivals:
                own = arrivals[spare]

                def skew(link):
                    later = max(0.0, arrivals[link["after"]] - own) + max(0.0, own - arrivals[link["before"]])
                    return SKEW_WEIGHT * later
            else:
                def skew(link):
                    return 0.0
            link = min(options, key=lambda link: (distance(link["at"], at) + skew(link), link["after"]))
            taken.add(link["after"])
            buffer = min((name for name, other in self.spares.items()
                          if other["free"] and other["kind"] == "BUFx2" and name not in self.used),
                         key=lambda name: (distance(self.spares[name]["at"], link["at"]), name))
            self.used.add(buffer)
            index = len(result)
            self.gates.append({"share": "scan", "kind": "BUFx2", "name": f"scan_{register}", "spare": buffer,
                               "pins": {"A": "qn:" + register, "Y": f"wire:scan_{index}"}})
            self.scan_loads[f"wire:scan_{index}"] = link["at"]
            before = min((name for name, other in self.spares.items()
                          if other["free"] and other["kind"] == "BUFx2" and name not in self.used),
                         key=lambda name: (distance(self.spares[name]["at"], at), name))
            self.used.add(before)
            self.link_points["link:" + link["net"]] = link["at"]
            self.gates.append({"share": "scan", "kind": "BUFx2", "name": f"scan_in_{register}", "spare": before,
                               "pins": {"A": "link:" + link["net"], "Y": f"wire:scan_in_{index}"}})
            self.scan_loads[f"wire:scan_in_{index}"] = at
            result.append((register, link, f"wire:scan_{index}", f"wire:scan_in_{index}"))
        return result

    def checks(self):
        members = self.net_members()
        problems = []
        slacks = self.slacks
        if slacks is not None:
            for gate in self.gates:
                for pin, net in gate["pins"].items():
                    if not net.startswith("base:"):
                        continue
                    name = self.tap(net, self.spares[gate["spare"]]["at"])[1]
                    if name not in slacks:
                        problems.append(f"no setup slack read for the tapped net {name}")
                    elif slacks[name] < TAP_SLACK:
                        problems.append(f"tap on {name}, whose setup slack at SS is {slacks[name]:.1f} ps")
        lengths = {}
        for net in sorted(members):
            driver, reach = self.driver_reach(net, members)
            loads = [self.spares[gate["spare"]]["at"] for gate, pin in members[net] if pin != "Y"]
            loads += self.load_at(net)
            if net.startswith("base:"):
                name = net[5:]
                if name in self.ports:
                    problems.append(f"tap on the port net {name}")
                lengths[net] = max(distance(self.tap_point(net, load), load) for load in loads)
                continue
            lengths[net] = max(distance(driver, load) for load in loads)
            if lengths[net] > reach + 1e-6:
                problems.append(f"net {net} spans {lengths[net]:.1f} um from its driver, over {reach:.0f}")
        return lengths, problems


def db_name(net):
    kind, _, name = net.partition(":")
    if kind in ("base", "link"):
        return name
    if kind == "qn":
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", re.sub(r"_reg$", "", name)) + "_qn"
    if kind == "root":
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", re.sub(r"_reg$", "", name.rsplit("/", 1)[0])) + "_d"
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cone")
    parser.add_argument("points", nargs="?")
    parser.add_argument("--requests", help="write the nets and registers to look up, and stop")
    parser.add_argument("--flop", action="append", default=[], metavar="REGEX=PLACE",
                        help="spare flop place of the new registers that match REGEX")
    parser.add_argument("--place", action="append", default=[], metavar="SHARE=PLACE,PLACE",
                        help="places whose spares a share of the cone takes first")
    parser.add_argument("--arrivals", help="early clock arrivals at the scan flops, at FF")
    parser.add_argument("--slacks", help="setup slack at SS at the driver of each tapped net")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    options = parser.parse_args()

    if options.requests:
        cone = json.load(open(options.cone))
        nets = {cut["base"] for cut in cone["cut_points"]}
        nets |= {name for cut in cone["cut_points"] for name in cut.get("alternatives", [])}
        registers = {root.rsplit("/", 1)[0] for body in cone["shares"].values() for root in body["roots"]}
        with open(options.requests, "w") as handle:
            for name in sorted(nets):
                handle.write(f"net {{{name}}}\n")
            for name in sorted(registers - set(cone["new_registers"])):
                handle.write(f"inst {{{name}}}\n")
        return 0

    share_places = {share: places.split(",") for share, places in (item.split("=", 1) for item in options.place)}
    change = Change(options.cone, options.points, [item.split("=", 1) for item in options.flop], share_places)
    if options.slacks:
        change.slacks = {}
        for line in open(options.slacks):
            kind, name, value = line.split()
            change.slacks[unescape(name)] = float(value)
    change.place_flops()
    total = change.assign()
    buffers = change.buffer_long_nets()
    arrivals = {}
    if options.arrivals:
        for line in open(options.arrivals):
            kind, name, early, late = line.split()
            arrivals[unescape(name)] = float(early)
    links = change.scan_links(arrivals)
    lengths, problems = change.checks()

    edits = []
    for gate in sorted(change.gates, key=lambda gate: gate["spare"]):
        for pin, net in sorted(gate["pins"].items()):
            if net.startswith("base:"):
                net = "base:" + change.tap(net, change.spares[gate["spare"]]["at"])[1]
            edits.append(f"connect {gate['spare']} {pin} {db_name(net)}")
    for register, spare in sorted(change.flops.items()):
        edits.append(f"connect {spare} D {db_name('root:' + register + '/D')}")
        edits.append(f"connect {spare} QN {db_name('qn:' + register)}")
    for key in sorted(root for body in change.cone["shares"].values() for root in body["roots"]):
        register = key.rsplit("/", 1)[0]
        if register not in change.flops:
            edits.append(f"connect {register} D {db_name('root:' + key)}")
    for register, link, net, net_in in links:
        spare = change.flops[register]
        edits.append(f"connect {spare} SI {db_name(net_in)}")
        edits.append(f"connect {spare} SE {link['enable']}")
        edits.append(f"connect {link['after']} SI {db_name(net)}")
    with open(options.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    with open(options.report, "w") as handle:
        handle.write(f"gates {len(change.gates) - buffers}, buffers {buffers}, flops {len(change.flops)}, "
                     f"star length {total:.0f} um before buffering\n")
        for register, spare in sorted(change.flops.items()):
            x, y = change.spares[spare]["at"]
            handle.write(f"flop {register} {spare} {x:.1f} {y:.1f} {db_name('qn:' + register)}\n")
        for register, link, net, net_in in links:
            handle.write(f"scan {register} after {link['before']} before {link['after']}\n")
        for gate in sorted(change.gates, key=lambda gate: gate["spare"]):
            x, y = change.spares[gate["spare"]]["at"]
            net = db_name(gate["pins"]["Y"])
            handle.write(f"gate {gate['spare']} {gate['kind']} {gate['share']} {x:.1f} {y:.1f} {net}\n")
        for net, length in sorted(lengths.items()):
            handle.write(f"net {db_name(net)} {length:.1f}\n")
        for problem in problems:
            handle.write(f"problem {problem}\n")
    print(f"assign: {len(change.gates) - buffers} gates, {buffers} buffers, {len(change.flops)} flops, "
          f"longest net {max(lengths.values()):.1f} um, {len(problems)} problems")
    for problem in problems:
        print("  " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
