#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gates_on_scan_mode.py  scan netlist with clock-gate test enables on scan_mode
# ---------------------------------------------------------------------------
"""Writes a copy of a gate-level netlist in which every clock gate takes its
test enable from scan_mode instead of scan_en, the failing case of review
finding ER-4: the gates then stay open in capture."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

gate = re.compile(r"^(\s*ICG\w+\s+(?:\\\S+|\w+)\s*\((?:(?!\);).)*?\.SE\()([^()]*)(\))", re.M | re.S)
text, count = gate.subn(r"\1scan_mode\3", text)
if count == 0:
    sys.exit("no clock gate in %s" % source)

with open(target, "w") as handle:
    handle.write(text)
print("moved the test enable of %d clock gates to scan_mode" % count)
