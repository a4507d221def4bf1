#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# broken_chain.py  scan netlist with one chain link tied low
# ---------------------------------------------------------------------------
"""Writes a copy of a gate-level netlist in which the scan input of one
chained flop (the first whose SI comes from another flop) is tied to 0, so
that its chain no longer carries what enters at its scan_in. A flop whose SI
is on a tie cell, as a spare flop's is, is on no chain and is passed over."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

tie = re.compile(r"^\s*TIE(?:LO|HI)\w+\s+(?:\\\S+|\w+)\s*\(\s*\.[HL]\(([^()]*)\)", re.M)
tied = {net.strip() for net in tie.findall(text)}

flop = re.compile(r"^(\s*SDF\w+\s+(\\\S+|\w+)\s*\((?:(?!\);).)*?\.SI\()([^()]*)(\))", re.M | re.S)
for match in flop.finditer(text):
    net = match.group(3).strip()
    if not net.startswith("scan_in") and net not in tied:
        break
else:
    sys.exit("no chained scan flop in %s" % source)

text = text[:match.start(3)] + "1'b0" + text[match.end(3):]
with open(target, "w") as handle:
    handle.write(text)
print("tied SI of %s low (was %s)" % (match.group(2).lstrip("\\").strip(), match.group(3).strip()))
