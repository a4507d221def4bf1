#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_change_cases.py  planted copies of a DEF for the change report
# ---------------------------------------------------------------------------
"""Writes copies of a routed DEF into a folder, each with the figures that
the change report must give for it against the DEF (NAME.expect) where it
must be read. self.expect holds those of the DEF against itself.

  planted.def     one cell moved (mirrored in place), one resized to its
                  LVT twin, one removed, one added in the removed cell's
                  place, and one signal net with 1 um more M4
  fill_swap.def   a BUFx2 put in place of the fill cells under it

and the copies that must be refused, each with the message expected:

  truncated.def, unknown_component.def, unknown_net.def, no_nets.def,
  other_design.def, other_units.def

Usage: layout_change_cases.py DEF FOLDER LEF..."""

import os
import re
import sys

# The report's own LEF reader is imported, without leaving a cache in flow/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import layout_changes as report

source, folder, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
library = report.read_lef(lef_files)
with open(source) as handle:
    lines = handle.read().split("\n")

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
UNITS = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", "\n".join(lines[:50]), re.M).group(1))
SITE_WIDTH = round(library.sites["asap7sc7p5t"][0] * UNITS)
SUMMARY = ["logic cells added", "logic cells removed", "logic cells resized", "logic cells moved",
           "fill cells added", "fill cells removed", "tap cells added", "tap cells removed",
           "signal nets added", "signal nets removed", "signal nets reconnected", "signal nets rerouted",
           "clock nets added", "clock nets removed", "clock nets reconnected", "clock nets rerouted",
           "supply nets changed", "sites changed"]


def section(name):
    first = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    last = lines.index("END " + name, first)
    return first, last


def width(master):
    return round(library.masters[master][0] * UNITS)


def place(x, y, orient):
    return "(%.3f %.3f) %s" % (x / UNITS, y / UNITS, orient)


def write(name, content):
    with open(os.path.join(folder, name + ".def"), "w") as handle:
        handle.write("\n".join(content))


# The expected figures follow the report's order: the summary, the layers
# whose signal wire length changed, and the names.
def expect(name, counts, wires=(), names=()):
    with open(os.path.join(folder, name + ".expect"), "w") as handle:
        handle.write("Summary\n")
        for label in SUMMARY:
            handle.write("%s %d\n" % (label, counts.get(label, 0)))
        for line in wires:
            handle.write("wire %s\n" % line)
        handle.write("Names\n")
        for line in names:
            handle.write(line + "\n")


def with_count(content, name, delta):
    first = next(i for i, line in enumerate(content) if line.startswith(name + " "))
    count = int(content[first].split()[1]) + delta
    return content[:first] + ["%s %d ;" % (name, count)] + content[first + 1:]


# ---------------------------------------------------------------------------
# Cells of the start
# ---------------------------------------------------------------------------
first_component, last_component = section("COMPONENTS")
cells = {}
for index in range(first_component + 1, last_component):
    match = COMPONENT.match(lines[index])
    if match:
        name, master, status, x, y, orient = match.groups()
        cells[name] = (index, master, status, int(x), int(y), orient)

# Cells with a same-width LVT twin, placed and not fixed, in name order
twins = sorted(name for name, (index, master, status, x, y, orient) in cells.items()
               if status == "PLACED" and not PHYSICAL.match(master) and master.endswith("_75t_R")
               and master[:-1] + "L" in library.masters
               and width(master[:-1] + "L") == width(master) and orient in MIRRORED)
moved, resized, removed = twins[0], twins[len(twins) // 3], twins[2 * len(twins) // 3]

# ---------------------------------------------------------------------------
# The DEF against itself, and planted.def
# ---------------------------------------------------------------------------
expect("self", {})

planted = list(lines)
index, master, status, x, y, orient = cells[moved]
planted[index] = lines[index].replace(") %s ;" % orient, ") %s ;" % MIRRORED[orient])
moved_line = "cell moved %s %s from %s to %s" % (master, moved, place(x, y, orient), place(x, y, MIRRORED[orient]))
moved_sites = width(master) // SITE_WIDTH

index, master, status, x, y, orient = cells[resized]
planted[index] = lines[index].replace("- %s %s " % (resized, master), "- %s %s " % (resized, master[:-1] + "L"), 1)
resized_line = "cell resized %s %s from %s" % (master[:-1] + "L", resized, master)
resized_sites = width(master) // SITE_WIDTH

index, master, status, x, y, orient = cells[removed]
added = "eco_selftest_added"
planted[index] = lines[index].replace("- %s " % removed, "- %s " % added, 1)
removed_line = "cell removed %s %s at %s" % (master, removed, place(x, y, orient))
added_line = "cell added %s %s at %s" % (master, added, place(x, y, orient))

# A signal net routed on M2 and M3 alone gets a 1 um M4 piece at its first
# point, so that it merges with none of its own wiring.
first_net, last_net = section("NETS")
statement_start = None
rewired = None
for index in range(first_net + 1, last_net):
    line = lines[index]
    if line.startswith("    - "):
        statement_start = index
        continue
    match = re.match(r"^\s+\+ ROUTED (M2|M3) \( (\d+) (\d+) \)", line)
    if not match or "USE SIGNAL" not in lines[index - 1] or " CLK )" in "".join(lines[statement_start:index]):
        continue
    end = index
    while not lines[end].endswith(";"):
        end += 1
    body = "\n".join(lines[statement_start:end + 1])
    if re.search(r"\bM4\b|\bVIA3|\bVIA4", body):
        continue
    rewired = lines[statement_start].split()[1]
    x, y = int(match.group(2)), int(match.group(3))
    planted.insert(index + 1, "      NEW M4 ( %d %d ) ( %d * )" % (x, y, x + UNITS))
    break
if rewired is None:
    sys.exit("layout_change_cases: no signal net routed on M2 and M3 alone")

write("planted", planted)
expect("planted", {"logic cells added": 1, "logic cells removed": 1, "logic cells resized": 1, "logic cells moved": 1,
                   "signal nets rerouted": 1, "sites changed": moved_sites + resized_sites},
       wires=["M4 +1.000"],
       names=[added_line, removed_line, resized_line, moved_line, "signal net rerouted %s" % rewired])
print("planted: %s moved, %s resized, %s removed, %s added, net %s rewired"
      % (moved, resized, removed, added, rewired))

# ---------------------------------------------------------------------------
# fill_swap.def
# ---------------------------------------------------------------------------
# The first run of abutting fill cells in a row that is exactly as wide as
# the new cell
new_master = "BUFx2_ASAP7_75t_R"
target = width(new_master)
fill = sorted((y, x, name) for name, (index, master, status, x, y, orient) in cells.items()
              if master.startswith("FILLER"))
run = []
for y, x, name in fill:
    if run and (cells[run[-1]][4] != y or cells[run[-1]][3] + width(cells[run[-1]][1]) != x):
        run = []
    run.append(name)
    while sum(width(cells[cell][1]) for cell in run) > target:
        run.pop(0)
    if sum(width(cells[cell][1]) for cell in run) == target:
        break
else:
    sys.exit("layout_change_cases: no run of fill cells %d wide" % target)

first = cells[run[0]]
swapped = [line for index, line in enumerate(lines) if index not in {cells[name][0] for name in run}]
position = swapped.index("END COMPONENTS")
swapped.insert(position, "    - eco_selftest_swap %s + SOURCE TIMING + PLACED ( %d %d ) %s ;"
               % (new_master, first[3], first[4], first[5]))
swapped = with_count(swapped, "COMPONENTS", 1 - len(run))
write("fill_swap", swapped)
expect("fill_swap", {"logic cells added": 1, "fill cells removed": len(run), "sites changed": target // SITE_WIDTH},
       names=["cell added %s eco_selftest_swap at %s" % (new_master, place(first[3], first[4], first[5]))])
print("fill_swap: %s in place of %s" % (new_master, " ".join(run)))

# ---------------------------------------------------------------------------
# Copies that must be refused
# ---------------------------------------------------------------------------
cut = first_net + (last_net - first_net) // 2
write("truncated", lines[:cut])

broken = list(lines)
index = cells[moved][0]
broken[index] = lines[index].replace(" ;", " + SPARE 1 ;")
write("unknown_component", broken)

broken = list(lines)
broken[first_net + 1] = lines[first_net + 1] + " + SPARE 1"
write("unknown_net", broken)

write("no_nets", lines[:first_net] + lines[last_net + 1:])

broken = list(lines)
index = lines.index(next(line for line in lines if line.startswith("DESIGN ")))
broken[index] = "DESIGN dlrx_other ;"
write("other_design", broken)

broken = list(lines)
index = lines.index(next(line for line in lines if line.startswith("UNITS ")))
broken[index] = "UNITS DISTANCE MICRONS %d ;" % (2 * UNITS)
write("other_units", broken)
print("refused copies: truncated unknown_component unknown_net no_nets other_design other_units")
