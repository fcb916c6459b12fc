#!/usr/bin/env python3
"""Copy a net-level SAIF file and add each standard cell's pins, with the activity of the net on the pin."""
import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\).*)\)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{}]+)\s*\)")
SPECIAL = re.compile(r"([^A-Za-z0-9_])")


def plain(name):
    """Name without SAIF or Verilog escapes, as both files spell it."""
    name = name.strip()
    if name.startswith("\\") and not name.startswith("\\\\"):
        name = name[1:]
    return name.replace("\\", "")


def escaped(name):
    return SPECIAL.sub(r"\\\1", name)


class Scope:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.nets = {}
        self.children = []


def read_saif(path):
    header = []
    root = Scope("")
    stack = [root]
    in_net = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("(INSTANCE"):
                scope = Scope(plain(line.split(None, 1)[1]))
                stack[-1].children.append(scope)
                stack.append(scope)
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif len(stack) > 1:
                    stack.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if not match:
                    sys.exit(f"unparsed SAIF line: {line}")
                stack[-1].nets[plain(match.group(1))] = match.group(2)
            elif len(stack) == 1 and line != "(SAIFILE":
                header.append(line)
    return header, root


def read_netlist(paths):
    """Cells of every module: (type, instance, [(pin, net)])."""
    modules = {}
    for path in paths:
        text = open(path).read()
        for body in re.split(r"^\s*endmodule", text, flags=re.M):
            head = re.search(r"^\s*module\s+(\S+?)\s*\(", body, re.M)
            if not head:
                continue
            cells = []
            for statement in body[head.end():].split(";"):
                match = INSTANCE.match(statement)
                if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                    continue
                pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(statement)]
                cells.append((match.group(1), plain(match.group(2)), pins))
            modules[head.group(1)] = cells
    return modules


def annotate(scope, module, modules, counts):
    children = {child.name: child for child in scope.children}
    for cell_type, name, pins in modules[module]:
        if cell_type in modules:
            if name not in children:
                sys.exit(f"instance {name} of {cell_type} missing from the activity file")
            annotate(children[name], cell_type, modules, counts)
            continue
        if name in children:
            continue
        cell = Scope(name)
        for pin, net in pins:
            if net in scope.nets:
                cell.nets[pin] = scope.nets[net]
                counts["pins"] += 1
            elif not re.match(r"^\d+'[bh]", net):
                counts["missing"] += 1
        if cell.nets:
            scope.children.append(cell)
            counts["cells"] += 1


def write_scope(handle, scope):
    handle.write(f"(INSTANCE {escaped(scope.name)}\n")
    if scope.nets:
        handle.write("(NET\n")
        for net, values in scope.nets.items():
            handle.write(f"({escaped(net)} {values})\n")
        handle.write(")\n")
    for child in scope.children:
        write_scope(handle, child)
    handle.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as lhe_tb/dut")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    header, root = read_saif(args.saif)
    modules = read_netlist(args.netlists)
    scope = root
    for name in args.scope.split("/"):
        found = [child for child in scope.children if child.name == name]
        if not found:
            sys.exit(f"scope {args.scope} not in {args.saif}")
        scope = found[0]
    counts = {"cells": 0, "pins": 0, "missing": 0}
    annotate(scope, args.top, modules, counts)
    with open(args.output, "w") as handle:
        handle.write("(SAIFILE\n")
        handle.write("\n".join(header) + "\n")
        for child in root.children:
            write_scope(handle, child)
        handle.write(")\n")
    print(f"{counts['cells']} cells, {counts['pins']} pins annotated, {counts['missing']} pins on nets "
          f"without activity")
    if counts["pins"] == 0:
        sys.exit("no pin annotated")


if __name__ == "__main__":
    main()
