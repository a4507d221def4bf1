#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# channel_cases.py  floorplans at and just past the channel track limit
# ---------------------------------------------------------------------------
"""Writes four copies of a floorplan DEF into a folder. In channels_at_limit.def
the east macro of each channel (W1, W3) is moved until the channel has just
as many free M3 tracks as facing pins. channels_one_short.def is one M3 pitch
narrower, and channels_extra_stack.def has one more supply via column in each
channel. channels_without_vias.def lacks the VIAS section. TECH_LEF and
MACRO_LEFS must name the LEF files."""

import os
import re
import sys

# The check's own readers are imported, without leaving a cache in flow/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan as check

source, folder = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
design = check.read_def(source)
tech = check.read_tech(os.environ["TECH_LEF"])
masters = check.read_lef(os.environ["MACRO_LEFS"].split())
shapes = check.supply_shapes(design, tech, check.CHANNEL_BLOCKING_LAYERS)
units = design["units"]
tracks = sorted(set(design["tracks"][("X", check.CHANNEL_LAYER)]))
pitch = tracks[1] - tracks[0]
wdata = check.macros_by_master(design, "fakeram_256x128")
east_macro = {"A": wdata[1], "B": wdata[3]}


def moved(layout, name, steps):
    components = dict(layout["components"])
    master, (x, y, orient) = components[name]
    components[name] = (master, (x + steps * pitch / units, y, orient))
    return dict(layout, components=components)


def margin(layout, label):
    channel = next(c for c in check.channel_tracks(layout, masters, tech, shapes) if c["label"] == label)
    return channel["free"] - channel["pins"]


def write(name, content):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(content)


# ---------------------------------------------------------------------------
# Channels at the limit and one track short
# ---------------------------------------------------------------------------
steps = {}
for label, name in east_macro.items():
    count = -margin(design, label)
    while margin(moved(design, name, count), label) < 0:
        count += 1
    while margin(moved(design, name, count - 1), label) >= 0:
        count -= 1
    steps[label] = count


def with_steps(content, offsets):
    for label, name in east_macro.items():
        pattern = re.compile(r"^(\s*-\s+%s\s+\S+\s+\+\s+\w+\s+\(\s*)(-?\d+)" % re.escape(name), re.M)
        content, found = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + offsets[label] * pitch), content)
        if found != 1:
            sys.exit("%s is not placed in %s" % (name, source))
    return content


at_limit = with_steps(text, steps)
write("channels_at_limit.def", at_limit)
write("channels_one_short.def", with_steps(text, {label: count - 1 for label, count in steps.items()}))

# ---------------------------------------------------------------------------
# One more via column in each channel
# ---------------------------------------------------------------------------
# The new column copies the lines of the nearest existing one that place V2,
# M3 or V3 shapes beside the macros, into the middle of the widest gap
# between columns or macro edges.
limit_design = design
for label, name in east_macro.items():
    limit_design = moved(limit_design, name, steps[label])
blocking = {name for name, parts in check.via_shapes(design, tech).items()
            if any(layer in check.CHANNEL_BLOCKING_LAYERS for layer, _ in parts)}
via_line = re.compile(r"^\s*NEW\s+\S+\s+0\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)\s*$")
lines = text.split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS"))
bottom = round(check.box_of(design, masters, wdata[0])[1] * units)
top = round(check.box_of(design, masters, wdata[0])[3] * units)
columns = {}
for index in range(start, len(lines)):
    match = via_line.match(lines[index])
    if match and match.group(3) in blocking and bottom < int(match.group(2)) < top:
        columns.setdefault(int(match.group(1)), []).append(index)

copies = {}
for west, east in ((0, 1), (2, 3)):
    x0 = round(check.box_of(limit_design, masters, wdata[west])[2] * units)
    x1 = round(check.box_of(limit_design, masters, wdata[east])[0] * units)
    if not columns:
        sys.exit("no supply via columns beside the macros in %s" % source)
    inside = sorted(x for x in columns if x0 < x < x1)
    bounds = [x0] + inside + [x1]
    _, left, right = max((b - a, a, b) for a, b in zip(bounds, bounds[1:]))
    middle = (left + right) // 2
    template = min(columns, key=lambda x: abs(x - middle))
    for index in columns[template]:
        copies[index] = re.sub(r"\(\s*%d\s" % template, "( %d " % middle, lines[index], count=1)

extra = []
for index, line in enumerate(lines):
    extra.append(line)
    if index in copies:
        extra.append(copies[index])
write("channels_extra_stack.def", with_steps("\n".join(extra), steps))

# ---------------------------------------------------------------------------
# No via definitions
# ---------------------------------------------------------------------------
without_vias, found = re.subn(r"^VIAS\b.*?^END VIAS\s*$", "", text, flags=re.M | re.S)
if found != 1:
    sys.exit("no VIAS section in %s" % source)
write("channels_without_vias.def", without_vias)

for label in east_macro:
    print("channel %s: east macro moved %+d M3 pitches to the limit" % (label, steps[label]))
