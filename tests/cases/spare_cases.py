#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cases.py  faulty copies of a DEF for the spare check
# ---------------------------------------------------------------------------
"""Writes, into a folder, copies of a final DEF each with one fault that the
spare check must stop at: a planned spare flop removed, one input of a
planned gate taken off its tie, and a copy cut off inside COMPONENTS."""

import os
import re
import sys

def_path, list_path, folder = sys.argv[1], sys.argv[2], sys.argv[3]
with open(def_path) as handle:
    text = handle.read()
with open(list_path) as handle:
    rows = [line.split("\t") for line in handle.read().splitlines()[1:]]


def write(name, changed):
    if changed == text:
        sys.exit("%s: the fault could not be planted in %s" % (name, def_path))
    with open(os.path.join(folder, name), "w") as out:
        out.write(changed)


# A planned spare flop, with its component and every pin of it in the nets
flop = next(row[0] for row in rows if row[1].startswith("SDF"))
removed = re.sub(r"^\s*- %s \S+ [^;]*;\n" % re.escape(flop), "", text, count=1, flags=re.M)
removed = re.sub(r" \( %s \w+ \)" % re.escape(flop), "", removed)
write("spare_removed.def", removed)
print("spare_removed: %s left out" % flop)

# The first input of a planned gate taken off its tie net
gate, pin = next((row[0], row[7].split(",")[0]) for row in rows if row[7] != "-" and not row[1].startswith("SDF"))
write("input_untied.def", text.replace(" ( %s %s )" % (gate, pin), "", 1))
print("input_untied: %s/%s off its tie" % (gate, pin))

# A DEF that stops inside COMPONENTS
start = text.index("\nCOMPONENTS ")
write("cut_off.def", text[:text.index("\n", text.index(";", start + 200)) + 1])
print("cut_off: the copy ends inside COMPONENTS")
