#!/usr/bin/env python3
"""Fails a level's flow run on what CI does not let pass unlisted.

Reads the stage logs and reports of one level and holds them to: no unconstrained endpoint or unclocked
register, no constraint that matches nothing, a legal placement, no router violation and no negative setup or
hold slack. A miss passes only if signoff/pending has a row for it (level:routing, level:slack). An
unconstrained endpoint passes only if it is named in the reason of the row LEVEL_check_setup. A log or
report that is missing, or a figure that cannot be read, fails.
"""
import argparse
import os
import re
import sys


def pending_rows(path):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(maxsplit=1)
            if words and not line.startswith("#"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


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
    rows = pending_rows(args.pending)
    keys = set(rows)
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
            lines = setup_text.splitlines()
            counted = [line for line in lines if re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?\.", line)]
            problems = [line for line in lines if re.search(r"[Ww]arning|no clock|loop", line) and line not in counted]
            report("check_setup", not problems, f"{len(problems)} lines {problems[:1]}", "constrained")
            # Endpoints follow their count line, one a line and indented
            endpoints = [line.strip() for line in lines if line.startswith("  ") and line.strip()]
            listed_reason = [word.rstrip(",;.") for word in rows.get(f"{args.level}_check_setup", "").split()]
            unlisted = [name for name in endpoints if name not in listed_reason]
            listed_names = [name for name in endpoints if name in listed_reason]
            report("unconstrained", not unlisted,
                   f"{len(unlisted)} unconstrained endpoints not named in {args.level}_check_setup {unlisted[:3]}"
                   + (f"; {len(listed_names)} named there" if listed_names else ""))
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
