#!/usr/bin/env python3
"""Checks the idle power against the full load and finds the peak case from three power reports."""
import argparse
import sys

IDLE_LIMIT_PERCENT = 15.0
MACRO_MW = 2.5
MACROS = 102
MIN_ANNOTATED = 0.95
KEYS = {
    "activity": str,
    "corner": str,
    "annotated_pins": int,
    "unannotated_pins": int,
    "total_mw": float,
    "macro_mw": float,
    "macros": int,
    "stdcell_mw": float,
}


def read_report(name, path, failures):
    """Values of one report, or None with the reason added to the failures."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"{name}_report: {error}")
        return None
    values = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in KEYS:
            failures.append(f"{name}_report: {path} line {number} unparsed: {line}")
            return None
        try:
            values[words[0]] = KEYS[words[0]](words[1])
        except ValueError:
            failures.append(f"{name}_report: {path} line {number} unparsed: {line}")
            return None
    missing = [key for key in KEYS if key not in values]
    if missing:
        failures.append(f"{name}_report: {path} lacks {', '.join(missing)}")
        return None
    pins = values["annotated_pins"] + max(values["unannotated_pins"], 0)
    if values["annotated_pins"] <= 0 or values["unannotated_pins"] < 0:
        failures.append(f"{name}_activity: no annotated pin in {path}")
        return None
    if values["annotated_pins"] < MIN_ANNOTATED * pins:
        failures.append(f"{name}_activity: {values['annotated_pins']} of {pins} pins annotated in {path}")
        return None
    if values["corner"] != "TT":
        failures.append(f"{name}_corner: {values['corner']} in {path}, expected TT")
    if values["macros"] != MACROS:
        failures.append(f"{name}_macros: {values['macros']} in {path}, expected {MACROS}")
    if values["stdcell_mw"] <= 0.0:
        failures.append(f"{name}_power: standard-cell power {values['stdcell_mw']} mW in {path}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--idle-awake", help="idle with the partitions held awake, reported without a limit")
    parser.add_argument("--mbist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    names = ["workload", "idle", "mbist"] + (["idle_awake"] if args.idle_awake else [])
    reports = {name: read_report(name, getattr(args, name), failures) for name in names}
    figures = []
    if all(reports.values()):
        workload = reports["workload"]["stdcell_mw"]
        idle = reports["idle"]["stdcell_mw"]
        mbist = reports["mbist"]["stdcell_mw"]
        ratio = 100.0 * idle / workload
        macro_budget = MACRO_MW * MACROS
        peaks = {"workload": workload + macro_budget, "mbist": mbist + macro_budget}
        peak_case = max(peaks, key=peaks.get)
        figures = [
            f"workload_stdcell_mw {workload:.3f}",
            f"idle_stdcell_mw {idle:.3f}",
            f"idle_ratio_percent {ratio:.2f}",
            f"idle_ratio_limit_percent {IDLE_LIMIT_PERCENT:.2f}",
            f"mbist_stdcell_mw {mbist:.3f}",
            f"macro_budget_mw {macro_budget:.3f}",
            f"peak_workload_mw {peaks['workload']:.3f}",
            f"peak_mbist_mw {peaks['mbist']:.3f}",
            f"peak_mw {peaks[peak_case]:.3f}",
            f"peak_case {peak_case}",
        ]
        if args.idle_awake:
            awake = reports["idle_awake"]["stdcell_mw"]
            figures[4:4] = [f"idle_awake_stdcell_mw {awake:.3f}",
                            f"idle_awake_ratio_percent {100.0 * awake / workload:.2f}"]
        if ratio > IDLE_LIMIT_PERCENT:
            failures.append(f"idle_ratio: {ratio:.2f}% of the full load, at most {IDLE_LIMIT_PERCENT:.0f}%")

    with open(args.output, "w") as handle:
        for line in figures:
            handle.write(line + "\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    for line in figures:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("POWER FAIL")
        sys.exit(1)
    print("POWER PASS")


if __name__ == "__main__":
    main()
