#!/usr/bin/env python3
"""Holds a placed or routed DEF to the floorplan and scan targets of its level.

Checks utilization, macro keep-outs and orientation, pin sides, the SLVT share, the scan chains (count,
lengths within 2%, lockup latch and scan_en gates at each end) and, on a routed DEF, the top routing
layer. Prints one line a check and exits 1 if any check fails or cannot be made.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

LEVELS = {
    "lhe_partition": {"chains": 12, "first_port": 0, "utilization": (60.0, 66.0), "top_layer": 6, "south": "ev_", "pair_channel": 20.0},
    "lhe_top": {"chains": 4, "first_port": 48, "utilization": (0.0, 100.0), "top_layer": 7, "south": "ev", "pair_channel": 50.0},
}
HALO_UM = 1.0
SLVT_MAX_PCT = 35.0
CHAIN_SPREAD_PCT = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "wires": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) if v.lstrip("-").isdigit() else v for v in row) for row in rows]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match and place:
                design["pins"][match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            net = head.group(1)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                design["nets"][net].append((inst, pin))
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
                design["wires"].add(int(layer[1:]))
    return design


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def core_box(design):
    boxes = []
    row_height = 270
    for x, y, _, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x, y, x + count_x * step_x, y + count_y * max(step_y, row_height)))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_box(entry, sizes, dbu):
    master, x, y, orient = entry
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def follow(design, net, by_pin):
    """Skips buffers and inverters that repair put on a net; returns the nets seen from there on."""
    nets = [net]
    while True:
        loads = [(inst, pin) for inst, pin in design["nets"].get(nets[-1], [])
                 if inst != "PIN" and pin not in OUTPUT_PINS]
        through = [inst for inst, pin in loads if pin == "A" and len(loads) == 1
                   and PASS_THROUGH.match(design["components"].get(inst, ("",))[0])]
        if not through or by_pin.get((through[0], "Y")) in nets:
            return nets
        nets.append(by_pin.get((through[0], "Y")))


def next_in_chain(design, net, by_pin):
    """Finds the scan input or lockup latch that a net reaches through buffers and inverters."""
    frontier = [net]
    seen = set()
    for _ in range(64):
        following = []
        for current in frontier:
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                master = design["components"].get(inst, ("",))[0]
                if pin == "SI" and master.startswith("SDFH"):
                    return "flop", inst
                if pin == "D" and master.startswith("DLL"):
                    return "latch", inst
                if pin == "A" and PASS_THROUGH.match(master):
                    following.append(by_pin.get((inst, "Y")))
        frontier = following
    return None, None


def trace_chain(design, start_net, by_pin):
    """Follows a chain from the net after its input gate; returns flops, the last cell and its net."""
    flops = []
    net = start_net
    while len(flops) <= len(design["components"]):
        kind, inst = next_in_chain(design, net, by_pin)
        if kind == "flop":
            if inst in flops:
                return flops, None, None
            flops.append(inst)
            net = by_pin.get((inst, "QN"))
        elif kind == "latch" and "domain_lockup" in inst:
            net = by_pin.get((inst, "Q"))
        elif kind == "latch":
            return flops, inst, by_pin.get((inst, "Q"))
        else:
            return flops, None, None
    return flops, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("def_file")
    args = parser.parse_args()
    target = LEVELS[args.level]
    check = Checker()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_64x256.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeram7_256x256.lef")] + args.lef
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        check.report("views", False, f"missing {missing}")
        return 1
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    unknown = sorted({entry[0] for entry in components.values() if entry[0] not in sizes})
    if unknown:
        check.report("views", False, f"no LEF size for {unknown[:5]}")
        return 1

    # UTILIZATION
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    macros = {name: entry for name, entry in components.items() if sizes[entry[0]][1] > 5.0}
    cells = {name: entry for name, entry in components.items() if name not in macros and not PHYSICAL.match(entry[0])}
    taps = {name: entry for name, entry in components.items() if entry[0].startswith("TAPCELL")}
    used = sum(sizes[e[0]][0] * sizes[e[0]][1] for e in list(macros.values()) + list(cells.values()) + list(taps.values()))
    utilization = 100.0 * used / core_area
    low, high = target["utilization"]
    check.report("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of {core_area:.0f} um2, {used:.0f} um2 placed (cells, taps and macros; target {low}-{high}%)")

    # SLVT SHARE
    logic = [entry for entry in cells.values()]
    slvt = sum(1 for entry in logic if entry[0].endswith("_SL"))
    share = 100.0 * slvt / max(len(logic), 1)
    check.report("slvt_share", share <= SLVT_MAX_PCT, f"{share:.1f}% of {len(logic)} cells (limit {SLVT_MAX_PCT}%)")

    # MACRO KEEP-OUTS AND ORIENTATION
    halo = round(HALO_UM * dbu)
    boxes = {name: macro_box(entry, sizes, dbu) for name, entry in macros.items()}
    intruders = 0
    for name, entry in cells.items():
        width, height = sizes[entry[0]]
        x0, y0 = entry[1], entry[2]
        x1, y1 = x0 + round(width * dbu), y0 + round(height * dbu)
        for box in boxes.values():
            if x1 > box[0] - halo and x0 < box[2] + halo and y1 > box[1] - halo and y0 < box[3] + halo:
                intruders += 1
                break
    check.report("keep_outs", intruders == 0, f"{intruders} cells within {HALO_UM} um of a macro")
    die = design["die"]
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    check.report("macros_inside", not outside, f"{len(boxes)} macros, {len(outside)} outside the die")
    bad_orient = [name for name, entry in macros.items() if entry[3] not in ("N", "FN")]
    check.report("macro_orientation", not bad_orient,
                 f"{len(macros)} macros upright or mirrored in x, {len(bad_orient)} turned")
    facing = 0
    pairs = 0
    for name, entry in macros.items():
        if entry[3] == "FN":
            pairs += 1
            mirror_box = boxes[name]
            partner = [other for other, box in boxes.items() if other != name and components[other][3] == "N"
                       and box[0] > mirror_box[2] and box[0] - mirror_box[2] < target["pair_channel"] * dbu
                       and abs(box[1] - mirror_box[1]) < dbu]
            facing += 1 if partner else 0
    check.report("macro_pairs", pairs > 0 and facing == pairs,
                 f"{facing} of {pairs} mirrored macros face an upright partner across a channel")

    # PIN SIDES
    wrong = []
    signal_pins = {name: place for name, place in design["pins"].items() if place[0] not in ("VDD", "VSS")}
    for name, (net, x, y) in signal_pins.items():
        south = name.startswith(target["south"])
        if south and y != die[1] and abs(y - die[1]) > dbu:
            wrong.append(name)
        if not south and abs(y - die[3]) > dbu:
            wrong.append(name)
    check.report("pin_sides", bool(signal_pins) and not wrong,
                 f"{len(signal_pins)} pins, {len(wrong)} on the wrong edge {wrong[:3]}")

    # SCAN CHAINS
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net
    lengths = []
    problems = []
    for chain in range(target["chains"]):
        port = f"scan_in[{chain + target['first_port']}]"
        pin_net = follow(design, design["pins"].get(port, (None,))[0], by_pin)[-1]
        gate = [inst for inst, pin in design["nets"].get(pin_net, []) if inst != "PIN"
                and components.get(inst, ("",))[0].startswith("AND2")]
        if not gate:
            problems.append(f"{port} has no scan_en gate")
            lengths.append(0)
            continue
        flops, latch, latch_net = trace_chain(design, by_pin.get((gate[0], "Y")), by_pin)
        lengths.append(len(flops))
        if latch is None:
            problems.append(f"chain {chain} ends in no lockup latch after {len(flops)} flops")
            continue
        out_gates = [inst for inst, pin in design["nets"].get(follow(design, latch_net, by_pin)[-1], [])
                     if components.get(inst, ("",))[0].startswith("AND2")]
        out_port = f"scan_out[{chain + target['first_port']}]"
        port_net = design["pins"].get(out_port, (None,))[0]
        if not out_gates or port_net not in follow(design, by_pin.get((out_gates[0], "Y")), by_pin):
            problems.append(f"chain {chain} does not reach {out_port} through a scan_en gate")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check.report("scan_chains", not problems and min(lengths) > 0 and spread <= CHAIN_SPREAD_PCT,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}% apart) {problems[:3]}")
    scan_flops = sum(1 for entry in components.values() if entry[0].startswith("SDFH"))
    check.report("scan_flops_chained", sum(lengths) == scan_flops,
                 f"{sum(lengths)} of {scan_flops} scan flops on a chain")

    # ROUTING LAYERS
    if args.routed:
        top = max(design["wires"]) if design["wires"] else 0
        check.report("routing_layers", bool(design["wires"]) and top <= target["top_layer"],
                     f"signal wires up to M{top} (limit M{target['top_layer']})")

    print(f"{check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
