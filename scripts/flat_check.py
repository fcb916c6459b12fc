#!/usr/bin/env python3
"""Judge the flat timing reports: every group of every corner and mode must be present and meet timing."""
import argparse
import pathlib
import re
import sys

GROUPS = ["all", "top_to_partition", "partition_to_top", "inputs_to_partition", "partition_to_outputs",
          "inside_partitions"]
# A group may hold no path only where the mode leaves none, such as no port path into a register in shift.
LINE = re.compile(r"^(\S+)\s+(max|min)\s+(none|-?\d+\.\d+)(?:\s+(\S+) -> (\S+))?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    failed = 0
    print(f"{'corner':6} {'mode':8} {'group':22} {'check':5} {'slack (ps)':>10}  path")
    for corner in args.corners:
        for mode in args.modes:
            path = pathlib.Path(args.folder) / f"{corner}_{mode}.rpt"
            if not path.exists():
                print(f"FAIL {corner} {mode}: no report {path}")
                failed += 1
                continue
            lines = path.read_text().splitlines()
            if not lines or lines[0] != f"flat timing, corner {corner}, mode {mode}":
                print(f"FAIL {corner} {mode}: the report does not start with its corner and mode")
                failed += 1
                continue
            seen = {}
            for line in lines[1:]:
                match = LINE.match(line.strip())
                if not match:
                    print(f"FAIL {corner} {mode}: unparsed line '{line}'")
                    failed += 1
                    continue
                group, check, value, start, end = match.groups()
                seen[(group, check)] = value
                if value == "none":
                    print(f"{corner:6} {mode:8} {group:22} {check:5} {'none':>10}")
                    if group == "all":
                        print(f"FAIL {corner} {mode} {group} {check}: no path")
                        failed += 1
                    continue
                slack = float(value)
                verdict = "" if slack >= 0 else "  (violated)"
                print(f"{corner:6} {mode:8} {group:22} {check:5} {slack:10.2f}  {start} -> {end}{verdict}")
                if slack < 0:
                    print(f"FAIL {corner} {mode} {group} {check}: {slack:.2f} ps")
                    failed += 1
            for group in GROUPS:
                for check in ("max", "min"):
                    if (group, check) not in seen:
                        print(f"FAIL {corner} {mode}: no line for {group} {check}")
                        failed += 1
    print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
