#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# turned_macro.py  placed DEF with write-data macro W0 turned to R0
# ---------------------------------------------------------------------------
"""Writes a copy of a placed DEF in which W0 (the first fakeram_256x128 by
name) stands unmirrored, so that its pins face west, away from channel A."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

names = sorted(re.findall(r"^\s*-\s+(\S+)\s+fakeram_256x128\b", text, re.M),
               key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])
if not names:
    sys.exit("no fakeram_256x128 in %s" % source)

pattern = re.compile(r"^(\s*-\s+%s\s+fakeram_256x128\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FN\b" % re.escape(names[0]), re.M)
text, count = pattern.subn(r"\1N", text)
if count != 1:
    sys.exit("W0 (%s) is not mirrored in %s" % (names[0], source))

with open(target, "w") as handle:
    handle.write(text)
print("turned %s from FN to N" % names[0])
