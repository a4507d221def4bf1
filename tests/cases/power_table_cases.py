#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table_cases.py  faulty copies of a sign-off power table
# ---------------------------------------------------------------------------
"""Writes, into a folder, copies of a power table (instances.tsv) and of its
report.json, each with one fault that the power split must stop at."""

import json
import os
import sys

table_path, report_path, folder = sys.argv[1], sys.argv[2], sys.argv[3]
with open(table_path) as handle:
    lines = handle.readlines()
header, rows = lines[0], lines[1:]
if len(rows) < 2:
    sys.exit("%s has fewer than two instances" % table_path)


def write(name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


# Victim: the first row of a cell with power
victim = next((index for index, row in enumerate(rows) if float(row.split("\t")[5]) > 0.0), None)
if victim is None:
    sys.exit("%s has no instance with power" % table_path)
fields = rows[victim].rstrip("\n").split("\t")

# Switching power of the victim unreadable
bad = fields[:3] + ["n/a"] + fields[4:]
write("bad_line.tsv", "".join([header] + rows[:victim] + ["\t".join(bad) + "\n"] + rows[victim + 1:]))
print("bad_line: switching power of %s is n/a" % fields[0])

# Last row cut after its cell, as by an interrupted write
last = rows[-1].split("\t")
write("short_line.tsv", "".join([header] + rows[:-1] + ["\t".join(last[:2])]))
print("short_line: the row of %s ends after its cell" % last[0])

# Victim left out of the table
write("missing_row.tsv", "".join([header] + rows[:victim] + rows[victim + 1:]))
print("missing_row: %s left out" % fields[0])

# Row of an instance that the layout does not have
extra = "\t".join([fields[0] + "_extra"] + fields[1:]) + "\n"
write("extra_row.tsv", "".join([header] + rows + [extra]))
print("extra_row: %s_extra added" % fields[0])

# Sign-off total 0.1 mW above the table's
with open(report_path) as handle:
    report = json.load(handle)
report["figures"]["power_mw"] += 0.1
write("off_total.json", json.dumps(report, indent=1))
print("off_total: power_mw raised to %.4f mW" % report["figures"]["power_mw"])

# No table at all
absent = os.path.join(folder, "no_table.tsv")
if os.path.exists(absent):
    os.remove(absent)
print("no_table: %s absent" % absent)
