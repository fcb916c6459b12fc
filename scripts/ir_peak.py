#!/usr/bin/env python3
"""Static drop of both levels together at 1.25 times peak power, against the statement of work's 3% a rail.

The partition's drop comes from its sign-off run and the top's from the project's own analysis, which
carries the partitions' current over their pins (the sign-off command feeds it at one node a partition).
Both are at the sign-off command's power: the workload's activity, the macros' Liberty power and 2.5 mW a
macro. Drops scale with current, and the two levels' drops add. The peak is the higher of full traffic and
MBIST on every macro (both with 2.5 mW a macro), from the project's power runs. Where that peak lies above
the sign-off command's power, the drop is scaled up by the ratio.
"""
import argparse
import json
import sys

LIMIT_PERCENT = 3.0
MARGIN = 1.25


def figure(path, name, failures):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"{path}: no figures ({error})")
        return None
    if name not in figures or not isinstance(figures[name], (int, float)):
        failures.append(f"{path}: no figure {name}")
        return None
    return float(figures[name])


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
    for key in ("peak_workload_mw", "peak_mbist_mw", "peak_mw", "peak_case"):
        if key not in values:
            failures.append(f"{path}: no {key}")
            return None
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="figures.json of the top's own drop analysis")
    parser.add_argument("--power", required=True, help="figures.txt of make power")
    parser.add_argument("--copies", type=int, default=4, help="partition copies in the top")
    args = parser.parse_args()

    failures = []
    partition_drop = figure(args.partition, "ir_drop_pct", failures)
    partition_mw = figure(args.partition, "power_mw", failures)
    top_drop = figure(args.top, "ir_drop_pct", failures)
    signoff_mw = figure(args.top, "power_mw", failures)
    power = power_figures(args.power, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # The top's drop holds the partitions' current only if its power counts them.
    if signoff_mw < args.copies * partition_mw:
        print(f"FAIL the top's sign-off power ({signoff_mw:.1f} mW) is below its {args.copies} partitions' "
              f"({args.copies} x {partition_mw:.1f} mW), so its drop leaves out their current")
        print("IR PEAK FAIL")
        return 1
    print(f"drop at the sign-off command's power ({signoff_mw:.1f} mW): partition {partition_drop:.3f}%, "
          f"top {top_drop:.3f}%, together {partition_drop + top_drop:.3f}%")
    failed = 0
    for case in ("workload", "mbist"):
        peak_mw = float(power[f"peak_{case}_mw"])
        scale = max(1.0, peak_mw / signoff_mw)
        drop = MARGIN * scale * (partition_drop + top_drop)
        verdict = "PASS" if drop <= LIMIT_PERCENT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {case}: peak {peak_mw:.1f} mW, scale {scale:.3f}, at {MARGIN} x peak "
              f"{drop:.3f}% (at most {LIMIT_PERCENT}%)")
    print(f"peak case: {power['peak_case']}")
    print("IR PEAK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
