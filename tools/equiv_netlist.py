#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copies a flat netlist with some output ports made wires and unconnected instances left out.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# PORT LIST
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"module {args.top} not found in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = [name for name in args.remove_port if name not in ports]
if missing:
    sys.exit(f"ports not found: {' '.join(missing)}")
kept = [port for port in ports if port not in args.remove_port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# DECLARATIONS
for name in args.remove_port:
    output = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = output.subn(r"\1wire\2" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration for {name}")
    declarations = re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", text, re.M)
    if len(declarations) > 1:
        text = re.sub(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;\n", "", text, count=1, flags=re.M)

# PHYSICAL CELLS
empty = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)
text, dropped = empty.subn("", text)

with open(args.output, "w") as handle:
    handle.write(text)
print(f"{args.output}: {len(args.remove_port)} ports made internal, {dropped} unconnected instances left out")
