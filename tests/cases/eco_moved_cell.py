#!/usr/bin/env python3
"""Writes a copy of a DEF with the first placed standard cell moved by one site, as a bad start database."""
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS")
pattern = re.compile(r"(-\s+\S+\s+(?!FILLER|DECAP|TAPCELL)[A-Z]\S*_ASAP7_75t_\S+\s+\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\))")
match = pattern.search(text, start)
if match is None:
    raise SystemExit("no placed standard cell found")
moved = text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):]
open(sys.argv[2], "w").write(moved)
print(f"moved {match.group(0).split()[1]} by one site")
