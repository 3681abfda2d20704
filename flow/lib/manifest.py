# Manifest of the hand-off views: commit, run and checksum of each file

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder, one subfolder a level")
parser.add_argument("--run", required=True, help="run that built the databases, as the run table names it")
parser.add_argument("--source", action="append", default=[], metavar="LEVEL=DATABASE",
                    help="database each level's views come from")
arguments = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


commit = git("rev-parse", "--short=7", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += " with uncommitted changes"

sources = {}
for entry in arguments.source:
    level, _, database = entry.partition("=")
    if not database:
        sys.exit(f"--source {entry}: expected LEVEL=DATABASE")
    sources[level] = database

# Kinds by file name
kinds = [
    (".gds", "layout (GDS)"),
    (".lef", "abstract (LEF)"),
    ("_ss.lib", "timing, SS 0.63 V 100 C"),
    ("_ff.lib", "timing, FF 0.77 V 0 C"),
    ("_tt.lib", "timing, TT 0.70 V 25 C"),
    ("_ss.spef", "parasitics for SS"),
    ("_ff.spef", "parasitics for FF"),
    ("_tt.spef", "parasitics for TT"),
    ("_func.sdc", "constraints, functional mode"),
    ("_shift.sdc", "constraints, scan shift mode"),
    (".v", "netlist"),
]

levels = sorted(name for name in os.listdir(arguments.folder)
                if os.path.isdir(os.path.join(arguments.folder, name)))
if not levels:
    sys.exit(f"{arguments.folder}: no level folders")

lines = [
    "Prinia-EWU hand-off views",
    "",
    f"Commit: {commit}",
    f"Run: {arguments.run}",
    "",
]
for level in levels:
    if level not in sources:
        sys.exit(f"no --source for level {level}")
    lines.append(f"{level}, from {sources[level]}")
    folder = os.path.join(arguments.folder, level)
    names = sorted(os.listdir(folder))
    if not names:
        sys.exit(f"{folder}: empty")
    for name in names:
        kind = next((text for suffix, text in kinds if name.endswith(suffix)), None)
        if kind is None:
            sys.exit(f"{folder}/{name}: no view of that kind is expected")
        with open(os.path.join(folder, name), "rb") as view:
            digest = hashlib.sha256(view.read()).hexdigest()
        size = os.path.getsize(os.path.join(folder, name))
        lines.append(f"  {name:<24} {kind:<32} {size:>11} bytes  sha256 {digest[:16]}")
    lines.append("")

with open(os.path.join(arguments.folder, "MANIFEST"), "w") as output:
    output.write("\n".join(lines))
print("\n".join(lines))
