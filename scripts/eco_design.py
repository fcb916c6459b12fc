#!/usr/bin/env python3
"""Writes a design description whose RTL and bench files are those of the patched copy of the sources."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--output", required=True)
options = parser.parse_args()

with open(options.design) as handle:
    design = json.load(handle)
prefix = options.root.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design.get("inc", [])]
bench = design.get("bench")
if bench is not None:
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
with open(options.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
