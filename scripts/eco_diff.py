#!/usr/bin/env python3
"""Finds the registers, macro pins and outputs whose logic cone differs between two synthesized netlists
and writes the cells that the new cones need, as an ECO patch for the routed database."""
import argparse
import gzip
import hashlib
import itertools
import json
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
CLOCK_PINS = {"CLK"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BUFFER = re.compile(r"^(BUF|HB\d)")


# LIBRARY
def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    pattern = re.compile(r"\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|.")
    while position < len(text):
        match = pattern.match(text, position)
        token = match.group(0)
        position = match.end()
        if not token.isspace():
            yield token[1:] if token.startswith("\\") else token


def net_name(parts):
    return "".join(parts)


class Netlist:
    def __init__(self, path, top):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        stream = list(tokens(open(path).read()))
        index = 0
        found = False
        while index < len(stream):
            if stream[index] == "module" and stream[index + 1] == top:
                found = True
                break
            index += 1
        if not found:
            raise SystemExit(f"eco_diff: module {top} not found in {path}")
        while stream[index] != ";":
            index += 1
        index += 1
        while stream[index] != "endmodule":
            word = stream[index]
            if word in ("input", "output", "wire", "inout"):
                index += 1
                width = None
                if stream[index] == "[":
                    high = int(stream[index + 1])
                    low = int(stream[index + 3])
                    width = (high, low)
                    index += 5
                while True:
                    name = stream[index]
                    index += 1
                    if word in ("input", "output"):
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        (self.inputs if word == "input" else self.outputs).update(bits)
                    if stream[index] == ",":
                        index += 1
                        continue
                    index += 1
                    break
            elif word == "assign":
                raise SystemExit(f"eco_diff: assign statements are not handled ({path})")
            else:
                master = word
                name = stream[index + 1]
                index += 2
                if stream[index] != "(":
                    raise SystemExit(f"eco_diff: cannot parse instance {name} in {path}")
                index += 1
                connections = {}
                while stream[index] != ")":
                    if stream[index] == ",":
                        index += 1
                        continue
                    if stream[index] != ".":
                        raise SystemExit(f"eco_diff: cannot parse the pins of {name} in {path}")
                    pin = stream[index + 1]
                    index += 3
                    parts = []
                    while stream[index] != ")":
                        parts.append(stream[index])
                        index += 1
                    index += 1
                    if parts and parts[0] == "{":
                        # A bus pin takes its bits most significant first.
                        bits = net_name(parts[1:-1]).split(",")
                        for position, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                    elif parts:
                        connections[pin] = net_name(parts)
                index += 1
                if stream[index] != ";":
                    raise SystemExit(f"eco_diff: missing ';' after {name} in {path}")
                index += 1
                self.cells[name] = (master, connections)
        self.drivers = {}

    def link(self, directions):
        for name, (master, connections) in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise SystemExit(f"eco_diff: no LEF for {master}")
            for pin, net in connections.items():
                if pin not in pins:
                    raise SystemExit(f"eco_diff: {master} has no pin {pin}")
                if pins[pin] == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"eco_diff: net {net} has two drivers")
                    self.drivers[net] = (name, pin)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


# CONES
def read_functions(lib_files):
    """Output functions of the kit's combinational cells, from their Liberty views."""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell is not None and pin is not None:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Cones:
    """Random-pattern signature of every net: registers, macros and input ports are leaves whose patterns
    follow from their names, so that a cone rebuilt by synthesis keeps its signature."""

    WIDTH = 16384

    def __init__(self, netlist, directions, macros, functions, leaf_bits):
        self.netlist = netlist
        self.directions = directions
        self.macros = macros
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.compiled = {}
        self.leaf_bits = leaf_bits
        self.supports = {}

    def leaf(self, net):
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.netlist.drivers:
            return ("undriven", net)
        name, pin = self.netlist.drivers[net]
        master = self.netlist.cells[name][0]
        if is_sequential(master):
            return ("register", register_key(name), pin)
        if master in self.macros:
            return ("macro", name, pin)
        return None

    def pattern(self, leaf):
        digest = b""
        counter = 0
        while len(digest) * 8 < self.WIDTH:
            digest += hashlib.sha256(repr((leaf, counter)).encode()).digest()
            counter += 1
        return int.from_bytes(digest, "little") & self.mask

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master.startswith("TIEHI"):
                self.compiled[key] = None, lambda values: self.mask
            elif master.startswith("TIELO"):
                self.compiled[key] = None, lambda values: 0
            else:
                expression = self.functions.get(master, {}).get(pin)
                if expression is None:
                    raise SystemExit(f"eco_diff: no function for {master} {pin}")
                names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
                code = compile(expression, master, "eval")
                mask = self.mask
                self.compiled[key] = names, lambda values, code=code: eval(code, {}, values) & mask
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.pattern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, connections = self.netlist.cells[name]
            names, evaluate = self.function(master, pin)
            inputs = {} if names is None else {p: connections[p] for p in names}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = evaluate({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The leaves that a net's cone reads, as a bit set over leaf_bits shared by both netlists."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = 1 << self.leaf_bits.setdefault(leaf, len(self.leaf_bits))
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, connections = self.netlist.cells[name]
            names, _ = self.function(master, pin)
            inputs = [] if names is None else [connections[p] for p in names]
            waiting = [n for n in inputs if n not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            bits = 0
            for n in inputs:
                bits |= self.supports[n]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]


class Term:
    """An SMT-LIB Boolean term, built by evaluating a cell's Liberty function on terms."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


def cone_definitions(cones, net, prefix, leaf_bits, lines, defined):
    """SMT-LIB definitions of every net of a cone, leaves first, named by prefix; returns the net's term."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in defined:
            stack.pop()
            continue
        leaf = cones.leaf(current)
        if leaf is not None:
            defined[current] = f"leaf{leaf_bits.setdefault(leaf, len(leaf_bits))}"
            stack.pop()
            continue
        name, pin = cones.netlist.drivers[current]
        master, connections = cones.netlist.cells[name]
        if master.startswith("TIEHI") or master.startswith("TIELO"):
            defined[current] = "true" if master.startswith("TIEHI") else "false"
            stack.pop()
            continue
        expression = cones.functions[master][pin]
        names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
        waiting = [connections[p] for p in names if connections[p] not in defined]
        if waiting:
            stack.extend(waiting)
            continue
        term = eval(compile(expression, master, "eval"), {}, {p: Term(defined[connections[p]]) for p in names})
        symbol = f"{prefix}{len(defined)}"
        lines.append(f"(define-fun {symbol} () Bool {term.text})")
        defined[current] = symbol
        stack.pop()
    return defined[net]


def cones_equal(old_cones, old_net, new_cones, new_net, leaf_bits):
    """Proof by the SMT solver that two cones compute the same function of the same leaves. Anything but an
    answer of unsat counts as a change."""
    lines = []
    old_term = cone_definitions(old_cones, old_net, "old", leaf_bits, lines, {})
    new_term = cone_definitions(new_cones, new_net, "new", leaf_bits, lines, {})
    leaves = sorted(set(re.findall(r"\bleaf\d+\b", " ".join(lines + [old_term, new_term]))))
    query = [f"(declare-const {leaf} Bool)" for leaf in leaves] + lines
    return unsatisfiable(query + [f"(assert (not (= {old_term} {new_term})))"])


def unsatisfiable(query):
    """True only where the solver answers unsat; an error, a time-out or any other answer is False."""
    try:
        result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(query + ["(check-sat)"]),
                                capture_output=True, text=True, timeout=90)
    except (OSError, subprocess.TimeoutExpired):
        return False
    return result.stdout.strip() == "unsat"


def sinks(netlist, directions, macros):
    """Every register data pin, macro input and output port, keyed by RTL-stable names."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not (is_sequential(master) or master in macros):
            continue
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT" or (is_sequential(master) and pin in CLOCK_PINS):
                continue
            key = register_key(name) if is_sequential(master) else name
            found[("cell", key, pin)] = net
    for port in netlist.outputs:
        found[("port", port, "")] = port
    return found


def tcl_word(text):
    text = str(text)
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco_diff: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_source(source):
    if "net" in source and "leaf" not in source:
        return "{net " + tcl_word(source["net"]) + "}"
    if source["leaf"] in ("register", "macro", "cell"):
        return "{" + source["leaf"] + " " + tcl_word(source["instance"]) + " " + tcl_word(source["pin"]) + "}"
    return "{" + source["leaf"] + " " + tcl_word(source["net"]) + "}"


def write_tcl(patch, path, options):
    lines = [f"# Generated by scripts/eco_diff.py from {options.old} and {options.new}; do not edit.",
             f"set eco_prefix {tcl_word(patch['prefix'])}"]
    lines.append("set eco_added_registers {")
    for entry in patch["added_registers"]:
        pins = " ".join(tcl_word(pin) + " " + tcl_source(source) for pin, source in sorted(entry["pins"].items()))
        lines.append(f"  {{{tcl_word(entry['name'])} {tcl_word(entry['master'])} {tcl_word(entry['template'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {" + " ".join(tcl_word(n) for n in patch["removed_registers"]) + "}")
    lines.append("set eco_cells {")
    for entry in patch["cells"]:
        pins = " ".join(tcl_word(pin) + " " + tcl_source(source) for pin, source in sorted(entry["pins"].items()))
        lines.append(f"  {{{tcl_word(entry['name'])} {tcl_word(entry['master'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for entry in patch["sinks"]:
        lines.append(f"  {{{entry['kind']} {tcl_word(entry['name'])} {tcl_word(entry['pin'] or '-')} {tcl_source(entry['source'])}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", help="the same patch as Tcl lists, for the layout tool")
    parser.add_argument("--released", required=True,
                        help="the released routed netlist, whose nets are the only ones a new cone may reuse")
    options = parser.parse_args()

    directions = read_pin_directions(options.lef)
    macros = set(options.macro)
    old = Netlist(options.old, options.top)
    new = Netlist(options.new, options.top)
    old.link(directions)
    new.link(directions)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("eco_diff: the ports differ, which this ECO does not handle")

    functions = read_functions(options.lib)
    leaf_bits = {}
    old_cones = Cones(old, directions, macros, functions, leaf_bits)
    new_cones = Cones(new, directions, macros, functions, leaf_bits)
    old_sinks = sinks(old, directions, macros)
    new_sinks = sinks(new, directions, macros)

    old_registers = {register_key(n): n for n, (m, _) in old.cells.items() if is_sequential(m)}
    new_registers = {register_key(n): n for n, (m, _) in new.cells.items() if is_sequential(m)}
    for names in (old_registers, new_registers):
        if len(names) != len(set(names.values())):
            raise SystemExit("eco_diff: two registers share a name without their suffix")
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # A sink whose cone reads an added register has changed, however rarely the patterns reach that case.
    loads = {}
    for name, (master, connections) in new.cells.items():
        for pin, net in connections.items():
            if directions[master][pin] != "OUTPUT":
                loads.setdefault(net, []).append(name)
    reads_added = set()
    frontier = [net for key in added for pin, net in new.cells[new_registers[key]][1].items()
                if directions[new.cells[new_registers[key]][0]][pin] == "OUTPUT"]
    while frontier:
        net = frontier.pop()
        if net in reads_added:
            continue
        reads_added.add(net)
        for name in loads.get(net, []):
            master, connections = new.cells[name]
            if is_sequential(master) or master in macros:
                continue
            frontier.extend(n for p, n in connections.items() if directions[master][p] == "OUTPUT")

    changed = []
    by_support = []
    proved_equal = []
    for key, net in sorted(new_sinks.items()):
        if key[0] == "cell" and key[1] in added:
            changed.append(key)
            continue
        if key not in old_sinks:
            raise SystemExit(f"eco_diff: sink {key} is new but its cell is not")
        if new_cones.value(net) != old_cones.value(old_sinks[key]):
            changed.append(key)
        elif net in reads_added:
            changed.append(key)
        # A change that only a rare case reaches (a condition ANDed in from a register that the old cone did not
        # read) escapes the patterns, but its cone reads other leaves.
        elif new_cones.support(net) != old_cones.support(old_sinks[key]):
            if cones_equal(old_cones, old_sinks[key], new_cones, net, leaf_bits):
                proved_equal.append(key)
            else:
                changed.append(key)
                by_support.append(key)

    # COPIED CELLS
    # The new cone of each changed sink, back to its leaves. Leaves keep their place in the routed database.
    # Buffers are not copied, since they follow the new netlist's fanout; repair buffers the copy again.
    def resolve(net):
        while net in new.drivers and new_cones.leaf(net) is None:
            name, _ = new.drivers[net]
            master, connections = new.cells[name]
            if not BUFFER.match(master):
                break
            net = connections["A"]
        return net

    # A net inside a new cone that the released netlist already computes is taken as it stands: the same
    # patterns and leaves, proved equal by the solver, and driven by a cell that is not a buffer. The roots of
    # the changed sinks are always copied.
    # Repair renames nothing but may move inverters, so a released net's function is read from the routed
    # netlist, not from the synthesis that named it.
    released = Netlist(options.released, options.top)
    released.link(directions)
    released_cones = Cones(released, directions, macros, functions, leaf_bits)
    released_by_value = {}
    for net, (name, pin) in released.drivers.items():
        master = released.cells[name][0]
        if released_cones.leaf(net) is not None or BUFFER.match(master) or master.startswith(("TIEHI", "TIELO")):
            continue
        if master not in functions or pin not in functions[master]:
            continue
        released_by_value.setdefault(released_cones.value(net), []).append(net)

    def released_equal(net):
        for candidate in released_by_value.get(new_cones.value(net), [])[:3]:
            if released_cones.support(candidate) != new_cones.support(net):
                continue
            if cones_equal(released_cones, candidate, new_cones, net, leaf_bits):
                return candidate
        return None

    # RECTIFIED SINKS
    # Where a changed sink's new function reads at most three leaves that its released cone does not, and for
    # every value of those leaves equals the released cone, 0 or 1, the released cone is kept and a few gates
    # select it. A condition ANDed in then costs those gates, not a copy of the whole cone and the new
    # wiring to all its leaves.
    released_sinks = sinks(released, directions, macros)
    bit_leaves = {}

    def leaf_of(bit):
        if bit not in bit_leaves:
            bit_leaves.update({number: leaf for leaf, number in leaf_bits.items()})
        return bit_leaves[bit]

    rectify_cells = []

    def leaf_source(leaf):
        if leaf[0] == "register":
            return {"leaf": "register", "instance": old_registers.get(leaf[1], new_registers.get(leaf[1])),
                    "pin": leaf[2]}
        if leaf[0] == "macro":
            return {"leaf": "macro", "instance": leaf[1], "pin": leaf[2]}
        if leaf[0] == "port":
            return {"leaf": "port", "net": leaf[1]}
        return None

    def gate(master, inputs):
        name = f"{options.prefix}rectify_{len(rectify_cells)}"
        output = {"net": f"{options.prefix}rectify_net_{len(rectify_cells)}"}
        pins = dict(zip("ABCD", inputs))
        pins["Y"] = output
        rectify_cells.append({"name": name, "master": master, "pins": pins})
        return output

    def rectify(key):
        new_net = new_sinks[key]
        released_net = released_sinks.get(key)
        if released_net is None or key[1] in added:
            return None
        extra = new_cones.support(new_net) & ~released_cones.support(released_net)
        bits = [bit for bit in range(extra.bit_length()) if extra >> bit & 1]
        if not 1 <= len(bits) <= 3 or any(leaf_source(leaf_of(bit)) is None for bit in bits):
            return None
        lines = []
        new_term = cone_definitions(new_cones, new_net, "new", leaf_bits, lines, {})
        released_term = cone_definitions(released_cones, released_net, "old", leaf_bits, lines, {})
        names = sorted(set(re.findall(r"\bleaf\d+\b", " ".join(lines + [new_term, released_term]))))
        query = [f"(declare-const {leaf} Bool)" for leaf in names] + lines
        terms = []
        for values in itertools.product((0, 1), repeat=len(bits)):
            fixed = [f"(assert (= leaf{bit} {'true' if value else 'false'}))" for bit, value in zip(bits, values)]
            if unsatisfiable(query + fixed + [f"(assert (not (= {new_term} {released_term})))"]):
                terms.append((values, True))
            elif unsatisfiable(query + fixed + [f"(assert {new_term})"]):
                continue
            elif unsatisfiable(query + fixed + [f"(assert (not {new_term}))"]):
                terms.append((values, False))
            else:
                return None
        if not 1 <= len(terms) <= 3:
            return None
        released_leaf = released_cones.leaf(released_net)
        if released_leaf is not None:
            released_source = leaf_source(released_leaf)
            if released_source is None:
                return None
        else:
            released_source = {"leaf": "cell", "instance": released.drivers[released_net][0],
                               "pin": released.drivers[released_net][1]}
        inverted = {}
        products = []
        for values, selects in terms:
            inputs = [released_source] if selects else []
            for bit, value in zip(bits, values):
                if value:
                    inputs.append(leaf_source(leaf_of(bit)))
                else:
                    if bit not in inverted:
                        inverted[bit] = gate("INVx1_ASAP7_75t_R", [leaf_source(leaf_of(bit))])
                    inputs.append(inverted[bit])
            master = {1: None, 2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}[len(inputs)]
            products.append(inputs[0] if master is None else gate(master, inputs))
        if len(products) == 1:
            return products[0]
        return gate({2: "OR2x2_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R"}[len(products)], products)

    rectified = {}
    for key in changed:
        source = rectify(key)
        if source is not None:
            rectified[key] = source

    copied = {}
    leaves = {}
    reused = 0
    stack = [resolve(new_sinks[key]) for key in changed if key not in rectified]
    roots = set(stack)
    while stack:
        net = stack.pop()
        if net in leaves:
            continue
        leaf = new_cones.leaf(net)
        if leaf is not None:
            leaves[net] = leaf
            continue
        if net not in roots and new.drivers[net][0] not in copied:
            candidate = released_equal(net)
            if candidate is not None:
                leaves[net] = ("cell",) + released.drivers[candidate]
                reused += 1
                continue
        name, _ = new.drivers[net]
        if name in copied:
            continue
        master, connections = new.cells[name]
        connections = {pin: (net if directions[master][pin] == "OUTPUT" else resolve(net))
                       for pin, net in connections.items()}
        copied[name] = (master, connections)
        for pin, input_net in connections.items():
            if directions[master][pin] != "OUTPUT":
                stack.append(input_net)
    for key in added:
        name = new_registers[key]
        for pin, net in new.cells[name][1].items():
            if pin in CLOCK_PINS:
                leaves.setdefault(net, new_cones.leaf(net) or ("clock", net))
    undriven = [net for net, leaf in leaves.items() if leaf[0] == "undriven"]
    if undriven:
        raise SystemExit(f"eco_diff: the new cones read undriven nets: {undriven[:5]}")

    def local(net):
        leaf = leaves.get(net)
        if leaf is None:
            return {"net": options.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)}
        if leaf[0] == "register":
            instance = old_registers.get(leaf[1], new_registers.get(leaf[1]))
            return {"leaf": "register", "instance": instance, "pin": leaf[2], "added": leaf[1] in added}
        if leaf[0] in ("macro", "cell"):
            return {"leaf": leaf[0], "instance": leaf[1], "pin": leaf[2]}
        return {"leaf": leaf[0], "net": leaf[1]}

    # CLOCK TEMPLATES
    # Each added register takes its clock from the leaf of an existing register on the same clock net,
    # the one whose name shares the longest prefix with it.
    by_clock = {}
    for key in set(old_registers) & set(new_registers):
        clock = new.cells[new_registers[key]][1].get("CLK")
        if clock is not None:
            by_clock.setdefault(clock, []).append(key)

    def template(key):
        clock = new.cells[new_registers[key]][1].get("CLK")
        candidates = by_clock.get(clock, [])
        if not candidates:
            raise SystemExit(f"eco_diff: no existing register shares the clock of {key}")
        def shared(other):
            length = 0
            for a, b in zip(key, other):
                if a != b:
                    break
                length += 1
            return (length, other)
        return old_registers[max(candidates, key=shared)]

    patch = {
        "prefix": options.prefix,
        "added_registers": [],
        "removed_registers": [old_registers[key] for key in removed],
        "cells": [],
        "sinks": [],
    }
    for key in added:
        name = new_registers[key]
        master, connections = new.cells[name]
        connections = {pin: (net if directions[master][pin] == "OUTPUT" or pin in CLOCK_PINS else resolve(net))
                       for pin, net in connections.items()}
        patch["added_registers"].append({
            "name": name, "master": master, "template": template(key),
            "pins": {pin: local(net) for pin, net in connections.items() if pin not in CLOCK_PINS},
        })
    patch["cells"].extend(rectify_cells)
    for name, (master, connections) in sorted(copied.items()):
        patch["cells"].append({
            "name": options.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name), "master": master,
            "pins": {pin: local(net) for pin, net in connections.items()},
        })
    for kind, key, pin in changed:
        if kind == "cell" and key in added:
            continue
        if (kind, key, pin) in rectified:
            entry = {"kind": kind, "pin": pin, "source": rectified[(kind, key, pin)]}
        else:
            entry = {"kind": kind, "pin": pin, "source": local(resolve(new_sinks[(kind, key, pin)]))}
        entry["name"] = old_registers.get(key, key) if kind == "cell" else key
        patch["sinks"].append(entry)

    with open(options.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    if options.tcl:
        write_tcl(patch, options.tcl, options)
    print(f"eco_diff: {len(changed)} changed sinks, {len(added)} added and {len(removed)} removed registers, "
          f"{len(copied)} cells copied, {len(leaves)} leaves, {len(by_support)} sinks found by their leaves alone, "
          f"{len(proved_equal)} with other leaves proved equal, {reused} released nets reused, "
          f"{len(rectified)} sinks rectified with {len(rectify_cells)} gates")
    for kind, key, pin in by_support:
        print(f"  by leaves {kind} {key} {pin}")
    for kind, key, pin in changed[:60]:
        print(f"  changed {kind} {key} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
