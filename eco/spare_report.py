#!/usr/bin/env python3
"""Spares used by a metal-only change, their places and the routed length of their nets."""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from def_routes import segments, units  # noqa: E402


def routed_lengths(path, nets):
    # Routed length of each named net, in um, from the DEF's NETS section
    scale = units(path)
    lengths = {}
    for net, (ax, ay), (bx, by) in segments(path, nets):
        lengths[net] = lengths.get(net, 0.0) + (abs(ax - bx) + abs(ay - by)) / scale
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("assignment", help="report of eco/assign.py")
    parser.add_argument("def_file", help="DEF of the changed level")
    parser.add_argument("nets", help="rerouted nets, one a line")
    options = parser.parse_args()

    used = []
    for line in open(options.assignment):
        words = line.split()
        if words[:1] == ["gate"]:
            spare, kind, share, x, y, net = words[1:7]
            used.append((spare, kind, share, float(x), float(y), net))
        elif words[:1] == ["flop"]:
            register, spare, x, y, net = words[1:6]
            used.append((spare, "SDFH", register, float(x), float(y), net))
    if not used:
        print("FAIL: no spare in the assignment", file=sys.stderr)
        return 1
    rerouted = {line.split()[0].replace("\\", "") for line in open(options.nets) if line.strip()}
    lengths = routed_lengths(options.def_file, rerouted)
    missing = sorted(net for net in rerouted if net not in lengths and not net.startswith("spare_"))

    groups = Counter(re.match(r"spare_([a-z]+_\d+(?:_\d+)?)_", spare).group(1) for spare, *_ in used)
    print(f"spares used: {len(used)}, in {len(groups)} groups")
    for group, count in sorted(groups.items()):
        print(f"  {group:12} {count}")
    print(f"rerouted nets: {len(rerouted)}, routed length {sum(lengths.values()):.1f} um")
    if missing:
        print(f"rerouted nets with no routed wire: {len(missing)} ({', '.join(missing[:5])})")
    print()
    print(f"{'spare':28} {'cell':6} {'share or register':40} {'x um':>7} {'y um':>7} {'output net':32} {'um':>7}")
    for spare, kind, share, x, y, net in sorted(used):
        length = f"{lengths[net]:.1f}" if net in lengths else "-"
        print(f"{spare:28} {kind:6} {share:40} {x:7.1f} {y:7.1f} {net:32} {length:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
