#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cases.py  faulty copies of a DEF for the spare check
# ---------------------------------------------------------------------------
"""Writes, into a folder, copies of a final DEF each with one fault that the
spare check must stop at: a planned spare flop removed, one input of a
planned gate taken off its tie, and a copy cut off inside COMPONENTS. With
the spare mapping of a change, whose DEF it then is, the faults go to unused
spares, and four more follow: a mapped input left on its tie, a kept input
off its tie, an unused spare's output on a new net, and a mapping that
cannot be read."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_layout

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("list")
parser.add_argument("folder")
parser.add_argument("--map", help="spare mapping of the change that the DEF carries")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
with open(args.list) as handle:
    rows = [line.split("\t") for line in handle.read().splitlines()[1:]]
mapped = eco_layout.read_map(args.map) if args.map else []
used = {row["instance"] for row in mapped if row["edit"] != "move"}
rows = [row for row in rows if row[0] not in used]


def write(name, changed):
    if changed == text:
        sys.exit("%s: the fault could not be planted in %s" % (name, args.def_file))
    with open(os.path.join(args.folder, name), "w") as out:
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

if not args.map:
    sys.exit(0)

# A mapped input put back on its tie
join = next((row for row in mapped if row["edit"] == "join"), None)
if join is None:
    sys.exit("still_tied: %s joins no spare input" % args.map)
back = dict(join, net=join["was"], was=join["net"])
write("still_tied.def", eco_layout.apply_def(text, [back]))
print("still_tied: %s/%s back on %s" % (join["instance"], join["pin"], join["was"]))

# A kept input off its tie, or failing a kept input, a joined one that the
# mapping keeps instead
keep = next((row for row in mapped if row["edit"] == "keep"), None)
if keep is not None:
    write("keep_untied.def", text.replace(" ( %s %s )" % (keep["instance"], keep["pin"]), "", 1))
    print("keep_untied: %s/%s off its tie" % (keep["instance"], keep["pin"]))
else:
    with open(args.map) as handle:
        lines = handle.read().splitlines()
    kept = ["keep\t%s\t%s\t%s\t%s" % (join["instance"], join["pin"], join["was"], join["was"])
            if line.split("\t")[:3] == ["join", join["instance"], join["pin"]] else line for line in lines]
    with open(os.path.join(args.folder, "keep_untied.tsv"), "w") as out:
        out.write("\n".join(kept) + "\n")
    print("keep_untied: %s/%s kept by a copy of the mapping" % (join["instance"], join["pin"]))

# The output of an unused spare gate on a net of the change. Every gate
# of the spare pool drives Y.
drive = next((row for row in mapped if row["edit"] == "drive"), None)
if drive is None:
    sys.exit("unused_changed: %s drives no new net" % args.map)
other = next(row[0] for row in rows if row[7] != "-" and not row[1].startswith("SDF"))
wrong = {"edit": "drive", "instance": other, "pin": "Y", "net": drive["net"], "was": "-"}
write("unused_changed.def", eco_layout.apply_def(text, [wrong]))
print("unused_changed: %s/Y on %s" % (other, drive["net"]))

# A mapping with a row of four fields
with open(args.map) as handle:
    lines = handle.read().splitlines()
first = next(index for index, line in enumerate(lines) if line.split("\t")[0] in eco_layout.EDITS)
lines[first] = "\t".join(lines[first].split("\t")[:4])
with open(os.path.join(args.folder, "bad_map.tsv"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("bad_map: line %d of the mapping cut to four fields" % (first + 1))
