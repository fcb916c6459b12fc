#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
AND2 = re.compile(r"^AND2x\d_ASAP7_75t_(R|L|SL)$")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, width)
        self.instances = {}    # instance name -> (cell, {pin: [bit nets]})
        self.drivers = {}      # net -> (instance, pin, bit)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text] if text else []


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            source = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", source, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                declaration = PORT_DECL.match(statement)
                if declaration:
                    msb = int(declaration.group(3)) if declaration.group(2) else 0
                    lsb = int(declaration.group(4)) if declaration.group(2) else 0
                    for name in declaration.group(5).split(","):
                        module.ports[name.strip()] = (declaration.group(1), abs(msb - lsb) + 1)
                    continue
                instance = INSTANCE.match(statement)
                if not instance or instance.group(1) in ("wire", "assign", "reg"):
                    continue
                pins = {}
                for pin, nets in PIN.findall(instance.group(3)):
                    pins[pin] = split_nets(nets)
                module.instances[instance.group(2).strip()] = (instance.group(1), pins)
            modules[module.name] = module
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                outputs = modules[cell].ports if cell in modules else None
                if outputs is not None:
                    is_output = outputs.get(pin, ("input",))[0] == "output"
                else:
                    is_output = pin in OUTPUT_PINS
                if not is_output:
                    continue
                for index, net in enumerate(nets):
                    if net:
                        module.drivers[net] = (name, pin, len(nets) - 1 - index)
    return modules


def port_bit(module, port, bit):
    width = module.ports[port][1]
    return port if width == 1 and bit == 0 else f"{port}[{bit}]"


def net_of_pin(pins, pin, bit=0):
    nets = pins.get(pin, [])
    if not nets:
        return None
    return nets[len(nets) - 1 - bit]


class Chain:
    def __init__(self):
        self.flops = []        # instance paths, scan_in side first
        self.inversions = 0    # inverters outside the flops
        self.buffers = 0
        self.latches = []
        self.elements = []     # (kind, scope, instance, cell, clock root, inversions to scan_out), scan_out side first
        self.errors = []


def clock_root(modules, module, net, prefix, cache):
    key = (module.name, prefix, net)
    if key in cache:
        return cache[key]
    while True:
        if net in module.ports:
            root = f"{prefix}{net}"
            break
        driver = module.drivers.get(net)
        if driver is None:
            root = f"{prefix}{net} (undriven)"
            break
        name, pin, _ = driver
        cell, pins = module.instances[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = net_of_pin(pins, "A")
            continue
        if CLOCK_GATE.match(cell):
            root = f"{prefix}{name}"
            break
        root = f"{prefix}{name}.{pin}"
        break
    cache[key] = root
    return root


def trace(modules, module, net, chain, prefix, clocks, cache, scope=()):
    """Walk back from net to a port of module; return (port, bit) or None."""
    while True:
        base = re.match(r"^(\S+?)(\[(\d+)\])?$", net)
        if net in module.ports and module.ports[net][0] == "input":
            return net, 0
        if base and base.group(2) and base.group(1) in module.ports and module.ports[base.group(1)][0] == "input":
            return base.group(1), int(base.group(3))
        driver = module.drivers.get(net)
        if driver is None:
            chain.errors.append(f"net {prefix}{net} has no driver")
            return None
        name, pin, bit = driver
        cell, pins = module.instances[name]
        if cell in modules:
            inner = modules[cell]
            start = port_bit(inner, pin, bit)
            reached = trace(modules, inner, start, chain, f"{prefix}{name}.", clocks, cache, scope + (name,))
            if reached is None:
                return None
            net = net_of_pin(pins, reached[0], reached[1])
            if net is None:
                chain.errors.append(f"{prefix}{name}.{reached[0]}[{reached[1]}] is open")
                return None
            continue
        if BUFFER.match(cell):
            chain.buffers += 1
            net = net_of_pin(pins, "A")
        elif INVERTER.match(cell):
            chain.inversions += 1
            net = net_of_pin(pins, "A")
        elif AND2.match(cell) and name.startswith(("scan_in_gate_", "scan_out_gate_")):
            net = net_of_pin(pins, "A")
        elif LATCH.match(cell):
            chain.latches.append(f"{prefix}{name}")
            root = clock_root(modules, module, net_of_pin(pins, "CLK"), prefix, cache)
            clocks.append(("latch", root, net_of_pin(pins, "CLK")))
            chain.elements.append(("lockup", scope, name, cell, root, None))
            net = net_of_pin(pins, "D")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops.append(f"{prefix}{name}")
            root = clock_root(modules, module, net_of_pin(pins, "CLK"), prefix, cache)
            clocks.append(("flop", root, net_of_pin(pins, "CLK")))
            chain.elements.append(("flop", scope, name, cell, root, chain.inversions + len(chain.flops)))
            net = net_of_pin(pins, "SI")
        else:
            chain.errors.append(f"chain passes through {prefix}{name} ({cell}.{pin})")
            return None
        if net is None:
            chain.errors.append(f"{prefix}{name} has an open input on the chain")
            return None


def report(modules, top):
    module = modules[top]
    width = module.ports["scan_out"][1]
    cache = {}
    results = []
    for index in range(width):
        chain = Chain()
        clocks = []
        reached = trace(modules, module, f"scan_out[{index}]", chain, "", clocks, cache)
        chain.flops.reverse()
        chain.elements.reverse()
        clocks.reverse()
        if reached is not None and reached != ("scan_in", index):
            chain.errors.append(f"starts at {reached[0]}[{reached[1]}]")
        tails = [latch for latch in chain.latches if "domain_lockup" not in latch]
        if len(tails) != 1:
            chain.errors.append(f"{len(tails)} lockup latches at the tail")
        last_flop = None
        latch_since = False
        for kind, root, _ in clocks:
            if kind == "latch":
                latch_since = True
            elif kind == "flop":
                if last_flop is not None and root != last_flop and not latch_since:
                    chain.errors.append(f"clock changes from {last_flop} to {root} without a lockup latch")
                last_flop = root
                latch_since = False
        if clocks and clocks[-1][0] == "latch" and len(clocks) > 1 and clocks[-1][1] != clocks[-2][1]:
            chain.errors.append("lockup latch on another clock than the last flop")
        roots = []
        for kind, root, _ in clocks:
            if kind == "flop" and (not roots or roots[-1][0] != root):
                roots.append([root, 0])
            if kind == "flop":
                roots[-1][1] += 1
        results.append((index, chain, roots))
    return results


def hierarchical(scope, name):
    return "/".join(part.lstrip("\\") for part in scope + (name,))


def write_listing(path, results, top, netlists):
    header = [f"# Generated by scripts/scan_chains.py --listing from {' '.join(netlists)} (top {top}); do not edit.",
              "# Chain summaries, then one line a cell: chain, position from scan_in, kind, instance, cell, clock,",
              "# and for a flop the polarity of the bit it takes against scan_in and of its value at scan_out.",
              "# A lockup latch takes the position of the flop ahead of it."]
    summaries = []
    body = []
    lengths = {}
    for index, chain, _ in results:
        position = 0
        lockups = []
        domains = []
        total = chain.inversions + len(chain.flops)
        for kind, scope, name, cell, root, downstream in chain.elements:
            # The clock root carries the same instance prefix as the cell.
            clock = hierarchical(scope, root[sum(len(part) + 1 for part in scope):])
            line = f"{index} {position + (kind == 'flop')} {kind} {hierarchical(scope, name)} {cell} {clock}"
            if kind == "flop":
                position += 1
                if domains and domains[-1][0] == clock:
                    domains[-1][1] += 1
                else:
                    domains.append([clock, 1])
                polarity = [("inverted" if count % 2 else "true") for count in (total - downstream, downstream)]
                line += f" load {polarity[0]} unload {polarity[1]}"
            else:
                lockups.append(str(position))
            body.append(line)
        flops = [element for element in chain.elements if element[0] == "flop"]
        if not flops:
            summaries.append(f"# chain {index}: no flops")
            continue
        owner = flops[0][1][0] if flops[0][1] else top
        lengths.setdefault(owner, []).append(len(flops))
        parity = "inverted" if (len(flops) + chain.inversions) % 2 else "true"
        summaries.append(
            f"# chain {index}: scan_in[{index}] to scan_out[{index}], {len(flops)} flops, {parity}, "
            f"clocks {', '.join(f'{clock} x{count}' for clock, count in domains)}, "
            f"lockup latches after flops {' '.join(lockups) or 'none'}, "
            f"first {hierarchical(flops[0][1], flops[0][2])}, last {hierarchical(flops[-1][1], flops[-1][2])}")
    spreads = []
    for owner, values in lengths.items():
        spread = 100.0 * (max(values) - min(values)) / max(values)
        spreads.append(f"{owner} {len(values)} chains of {min(values)} to {max(values)} flops ({spread:.2f}%)")
    summaries.append(f"# lengths: {'; '.join(spreads)}")
    with open(path, "w") as handle:
        handle.write("\n".join(header + summaries + body) + "\n")


def open_chain(path, modules, top, index, output):
    results = report(modules, top)
    chain = results[index][1]
    if not chain.flops:
        sys.exit(f"chain {index} has no flops")
    victim = chain.flops[len(chain.flops) // 2]
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(victim) + r"\s+\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    with open(output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"chain {index}: scan input of {victim} (flop {len(chain.flops) // 2 + 1} of "
          f"{len(chain.flops)}) left open in {output}")


def ungate_output(path, index, output):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\sscan_out_gate_%d\s+\(\.A\(([^()]*)\),\s*\.B\([^()]*\)" % index, text)
    if not match:
        sys.exit(f"no output gate for chain {index}")
    statement = match.group(0)
    ungated = re.sub(r"\.B\([^()]*\)$", ".B(%s)" % match.group(1), statement)
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + ungated + text[match.end():])
    print(f"chain {index}: output gate takes its last flop on both inputs in {output}")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain from scan_out back to scan_in.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="write the lengths as testbench plusargs to this file")
    parser.add_argument("--listing", help="write every chain's cells in shift order to this file")
    parser.add_argument("--open-chain", type=int, help="chain whose middle flop loses its scan input")
    parser.add_argument("--ungate-output", type=int, help="chain whose output gate loses scan_en")
    parser.add_argument("--output", help="netlist copy for --open-chain or --ungate-output")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.open_chain is not None:
        open_chain(args.netlists[0], modules, args.top, args.open_chain, args.output)
        return 0
    if args.ungate_output is not None:
        ungate_output(args.netlists[0], args.ungate_output, args.output)
        return 0

    failed = 0
    lines = []
    results = report(modules, args.top)
    for index, chain, roots in results:
        parity = "inverted" if (len(chain.flops) + chain.inversions) % 2 else "true"
        domains = ", ".join(f"{root} x{count}" for root, count in roots)
        print(f"scan_out[{index}]: {len(chain.flops)} flops, {parity}, {chain.buffers} buffers, "
              f"{chain.inversions} inverters, clocks {domains}")
        for error in chain.errors:
            print(f"  ERROR {error}")
            failed += 1
        if chain.inversions % 2:
            print("  WARNING odd number of inverters between the flops")
        lines.append(f"+scan_length_{index}={len(chain.flops)}")
    # The flush gives up at twice the longest chain.
    longest = max(int(line.split("=")[1]) for line in lines)
    lines.append(f"+scan_max_length={2 * longest}")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.listing:
        write_listing(args.listing, results, args.top, args.netlists)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
