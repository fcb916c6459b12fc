#!/usr/bin/env python3
"""Static drop of both levels together, against 3% a rail at 1.25 times the specification's peak.

The peak case is the power run that make power names as the peak, with every macro at 2.5 mW in place of its
model power. Each level's drop comes from its own analysis of that case's current map, solved at the peak and
at 1.25 times the peak. The two levels' worst drops add. At the peak the partition may take 0.5% and the top
1.9%. The figures at the sign-off command's power (each macro at its model power and 2.5 mW) are printed
beside them as the conservative case and decide nothing.
"""
import argparse
import json
import sys

LIMIT_PERCENT = 3.0
MARGIN = 1.25
SHARES = {"partition": 0.5, "top": 1.9}
NETS = ("VDD", "VSS")
MACRO_POWER = {"peak": "replace", "signoff": "add"}
LINEAR_TOLERANCE = 0.01
POWER_TOLERANCE = 0.002


def load(path, level, case, failures):
    """Worst drop a net and scale of one analysis, over the partition's copies."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        failures.append(f"{path}: unreadable ({error})")
        return None
    for key, expected in (("level", level), ("case", case), ("macro_power", MACRO_POWER[case])):
        if report.get(key) != expected:
            failures.append(f"{path}: {key} is {report.get(key)!r}, expected {expected!r}")
            return None
    if report.get("limit_pct") != SHARES[level]:
        failures.append(f"{path}: the {level}'s limit is {report.get('limit_pct')}%, its share is {SHARES[level]}%")
        return None
    worst = {}
    for row in report.get("drops", []):
        try:
            key = (row["net"], float(row["scale"]))
            drop = float(row["drop_pct"])
            where = f"{row.get('copy', 'top')} {row['at']}"
            power = float(row["power_mw"])
        except (KeyError, TypeError, ValueError) as error:
            failures.append(f"{path}: unparsed drop {row} ({error})")
            return None
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, where, power)
    missing = [f"{net} x{scale}" for net in NETS for scale in (1.0, MARGIN) if (net, scale) not in worst]
    if missing:
        failures.append(f"{path}: no drop for {', '.join(missing)}")
        return None
    for net in NETS:
        ratio = worst[(net, MARGIN)][0] / worst[(net, 1.0)][0] if worst[(net, 1.0)][0] > 0 else 0.0
        if abs(ratio - MARGIN) > LINEAR_TOLERANCE * MARGIN:
            failures.append(f"{path}: {net} drop at x{MARGIN} is {ratio:.4f} times that at x1, "
                            f"so the analysis did not take the scaled power")
            return None
    report["worst"] = worst
    return report


def power_figures(path, failures):
    values = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    except OSError as error:
        failures.append(f"{path}: {error}")
        return None
    for key in ("peak_mw", "peak_case"):
        if key not in values:
            failures.append(f"{path}: no {key}")
            return None
    return values


def table(label, partition, top):
    """Lines of one case, and the worst sum a net at 1.25 times its power."""
    lines = []
    sums = {}
    for net in NETS:
        for scale in (1.0, MARGIN):
            part_drop, part_at, _ = partition["worst"][(net, scale)]
            top_drop, top_at, _ = top["worst"][(net, scale)]
            sums[(net, scale)] = part_drop + top_drop
            lines.append(f"{label} {net} x{scale:g}: partition {part_drop:.3f}%, top {top_drop:.3f}%, "
                         f"sum {part_drop + top_drop:.3f}%")
        lines.append(f"{label} {net} worst: partition at {partition['worst'][(net, 1.0)][1]}; "
                     f"top at {top['worst'][(net, 1.0)][1]}")
    return lines, sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--peak-partition", required=True, help="figures.json of the partition at the peak case")
    parser.add_argument("--peak-top", required=True, help="figures.json of the top at the peak case")
    parser.add_argument("--signoff-partition", required=True,
                        help="figures.json of the partition at the sign-off command's power")
    parser.add_argument("--signoff-top", required=True, help="figures.json of the top at the sign-off command's power")
    parser.add_argument("--power", required=True, help="figures.txt of make power")
    parser.add_argument("--run", required=True, help="the power run that the peak case's maps come from")
    args = parser.parse_args()

    failures = []
    peak_partition = load(args.peak_partition, "partition", "peak", failures)
    peak_top = load(args.peak_top, "top", "peak", failures)
    signoff_partition = load(args.signoff_partition, "partition", "signoff", failures)
    signoff_top = load(args.signoff_top, "top", "signoff", failures)
    power = power_figures(args.power, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("IR PEAK FAIL")
        return 1

    # The maps must be those of the peak run, and the top's total its peak power.
    if power["peak_case"] != args.run:
        failures.append(f"peak_case: the peak is {power['peak_case']}, the maps are of {args.run}")
    peak_mw = float(power["peak_mw"])
    map_mw = peak_top["worst"][("VDD", 1.0)][2]
    if abs(map_mw - peak_mw) > POWER_TOLERANCE * peak_mw:
        failures.append(f"peak_power: the top's map carries {map_mw:.1f} mW, the peak is {peak_mw:.1f} mW")
    print(f"peak case {args.run}: {peak_mw:.1f} mW; the maps carry {map_mw:.1f} mW, "
          f"and {MARGIN * map_mw:.1f} mW at x{MARGIN}")

    lines, sums = table("peak", peak_partition, peak_top)
    for line in lines:
        print(line)
    for net in NETS:
        for level, report in (("partition", peak_partition), ("top", peak_top)):
            drop = report["worst"][(net, 1.0)][0]
            verdict = "PASS" if drop <= SHARES[level] else "FAIL"
            print(f"{verdict} {level}_{net}: {drop:.3f}% at peak (share {SHARES[level]}%)")
            if verdict == "FAIL":
                failures.append(f"{level}_{net}: {drop:.3f}% at peak, over the {level}'s share of {SHARES[level]}%")
        total = sums[(net, MARGIN)]
        verdict = "PASS" if total <= LIMIT_PERCENT else "FAIL"
        print(f"{verdict} sum_{net}: {total:.3f}% at {MARGIN} x peak (at most {LIMIT_PERCENT}%)")
        if verdict == "FAIL":
            failures.append(f"sum_{net}: {total:.3f}% at {MARGIN} x peak, over {LIMIT_PERCENT}%")

    signoff_mw = signoff_top["worst"][("VDD", 1.0)][2]
    print(f"conservative case, the sign-off command's power: {signoff_mw:.1f} mW "
          f"({signoff_mw / peak_mw:.2f} times the peak); not a limit")
    lines, sums = table("conservative", signoff_partition, signoff_top)
    for line in lines:
        print(line)

    for failure in failures:
        print(f"FAIL {failure}")
    print("IR PEAK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
