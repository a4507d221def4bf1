#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# buffer_cases.py  faulty copies of the inputs of the buffer split
# ---------------------------------------------------------------------------
"""Writes, into a folder, copies of a step-list folder, an original-net table
and a power table, each with one fault that the buffer split must stop at."""

import os
import re
import shutil
import sys

steps, originals, table, folder = sys.argv[1:5]
os.makedirs(folder, exist_ok=True)

# Step lists whose start misses one instance of the stage before
copy = os.path.join(folder, "moved_start")
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(steps, copy)
start = os.path.join(copy, "step_00_start.tsv")
with open(start) as handle:
    lines = handle.readlines()
with open(start, "w") as handle:
    handle.writelines(lines[:1] + lines[2:])
print("moved_start: %s left out of the start list" % lines[1].split("\t")[0])

# Original net with a slew that is not a number
with open(originals) as handle:
    lines = handle.readlines()
fields = lines[1].rstrip("\n").split("\t")
fields[10] = "nan"
with open(os.path.join(folder, "bad_original.tsv"), "w") as handle:
    handle.writelines(lines[:1] + ["\t".join(fields) + "\n"] + lines[2:])
print("bad_original: slew of %s is not a number" % fields[0])

# Power table without the first repair buffer
with open(table) as handle:
    lines = handle.readlines()
victim = next(index for index, line in enumerate(lines) if re.match(r"(rebuffer|load_slew)\d+\t", line))
with open(os.path.join(folder, "missing_power.tsv"), "w") as handle:
    handle.writelines(lines[:victim] + lines[victim + 1:])
print("missing_power: %s left out" % lines[victim].split("\t")[0])
