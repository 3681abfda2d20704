#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in bench["plusargs"]]
design["spec"] = rooted(design["spec"])
design["model"] = rooted(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
