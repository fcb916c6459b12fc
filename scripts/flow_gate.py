#!/usr/bin/env python3
"""Fails a level's flow run on what CI does not let pass unlisted.

Reads the stage logs and reports of one level and holds them to: no unconstrained endpoint or unclocked
register, no constraint that matches nothing, a legal placement, no router violation and no negative setup or
hold slack. A miss passes only if signoff/pending has a row for it (level:routing, level:slack). A log or
report that is missing, or a figure that cannot be read, fails.
"""
import argparse
import os
import re
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def listed(keys, level, check):
    return any(key in (f"{level}:{check}", f"{level}:*") or key.startswith(f"{level}:{check}:") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", choices=["place", "final"])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    folder = os.path.join(args.build, args.level)
    keys = pending_keys(args.pending)
    failed = 0

    def report(name, ok, detail, check=None):
        nonlocal failed
        waived = not ok and check and listed(keys, args.level, check)
        state = "PASS" if ok else ("OPEN" if waived else "FAIL")
        print(f"{state} {args.level} {name}: {detail}")
        if not ok and not waived:
            failed += 1

    def read(name):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            report(name, False, "missing")
            return None
        return open(path, errors="replace").read()

    logs = ["2_floorplan.log", "3_place.log"] + (["4_cts.log", "5_route.log", "6_final.log"] if args.stage == "final" else [])
    texts = {name: read(name) for name in logs}
    if any(text is None for text in texts.values()):
        return 1

    # CONSTRAINTS THAT MATCH NOTHING
    unmatched = []
    for name, text in texts.items():
        unmatched += re.findall(r"^\[WARNING STA-\d+\].*(?:not found|matches nothing|is dropped|names nothing).*$", text, re.M)
    report("constraints", not unmatched, f"{len(unmatched)} warnings of constraints matching nothing {unmatched[:1]}")

    # STAGES ENDED
    for name, text in texts.items():
        errors = re.findall(r"^\[ERROR [A-Z]+-\d+\].*$|^Error: .*$", text, re.M)
        report(f"{name} errors", not errors, f"{len(errors)} errors {errors[:1]}")

    last = texts[logs[-1]]
    if args.stage == "final":
        setup_text = read("6_check_setup.rpt")
        if setup_text is not None:
            problems = [line for line in setup_text.splitlines() if re.search(r"[Ww]arning|unconstrained|no clock|loop", line)]
            report("check_setup", not problems, f"{len(problems)} lines {problems[:1]}", "constrained")
        counts = re.findall(r"Number of violations = (\d+)", texts["5_route.log"])
        if not counts or "Complete detail routing" not in texts["5_route.log"]:
            report("routing", False, "the router's final count was not found")
        else:
            report("routing", int(counts[-1]) == 0, f"{counts[-1]} router violations", "routing")

    slacks = dict(re.findall(r"^worst slack (max|min) (-?[\d.]+)", last, re.M))
    if "max" not in slacks or "min" not in slacks:
        report("slack", False, f"worst slack not found in {logs[-1]}")
    else:
        report("setup_slack", float(slacks["max"]) >= 0, f"{slacks['max']} ps at SS in func", "slack")
        if args.stage == "final":
            report("hold_slack", float(slacks["min"]) >= 0, f"{slacks['min']} ps at SS in func", "slack")

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
