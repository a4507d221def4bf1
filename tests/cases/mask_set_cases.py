#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_set_cases.py  planted copies of a GDS for the mask-set report
# ---------------------------------------------------------------------------
"""Writes, into a folder, a spare mapping of its own (spare_map.tsv), a
mapping with a bad row (bad_map.tsv), and copies of the start GDS:

  cell_moved.gds     one logic cell one site to the right
  m1_added.gds       an M1 rectangle in a fill cell, away from mapped pins
  via_unmapped.gds   a VIA12 on a keep pin, its M1 standing out of the pin
  via_mapped.gds     a VIA12 on a join pin, its M1 standing out of the pin
  m5_changed.gds     one M5 wire 0.1 um longer
  m8_changed.gds     one M8 shape 0.1 um longer
  unknown_layer.gds  a rectangle on layer 63/0
  other_top.gds      the top cell renamed
  truncated.gds      the first megabyte only

Usage: mask_set_cases.py GDS DEF FOLDER LEF..."""

import os
import sys

import klayout.db as db

# The report's own readers are imported, without leaving a cache in flow/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import mask_set as report

gds_path, def_path, folder, lef_files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
os.makedirs(folder, exist_ok=True)

MAP_ROWS = [
    ("join", "spare_regs_sdfh_0", "CLK", "clknet_leaf_51_clk", "spare_regs_low_2"),
    ("join", "spare_regs_sdfh_0", "D", "eco2_mask_next_0", "spare_regs_low_2"),
    ("join", "spare_regs_sdfh_0", "SE", "scan_en_tree_0_243_net", "spare_regs_low_2"),
    ("join", "spare_regs_sdfh_0", "SI", "_0860_", "spare_regs_low_2"),
    ("drive", "spare_regs_sdfh_0", "QN", "eco2_mask_inverted_0", "-"),
    ("join", "spare_regs_aoi21_0", "A1", "eco2_mask_inverted_0", "spare_regs_low_2"),
    ("keep", "spare_regs_aoi21_0", "A2", "spare_regs_low_2", "spare_regs_low_2"),
    ("keep", "spare_regs_aoi21_0", "B", "spare_regs_low_2", "spare_regs_low_2"),
    ("drive", "spare_regs_aoi21_0", "Y", "eco2_mask_next_0", "-"),
    ("move", "u_regs.access_read_data[3]$_DFF_P_", "SI", "eco2_mask_inverted_3", "_0861_"),
]
SITE = 0.054


def write_map(name, rows):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("# mapping of the mask-set self-test\n")
        handle.write("\t".join(report.MAP_HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


write_map("spare_map.tsv", MAP_ROWS)
write_map("bad_map.tsv", MAP_ROWS[:2] + [("swap",) + MAP_ROWS[2][1:]] + MAP_ROWS[3:])
print("spare_map: %d rows, bad_map: row 3 with the edit swap" % len(MAP_ROWS))

# ---------------------------------------------------------------------------
# Start layout, mapped places and pin shapes
# ---------------------------------------------------------------------------
macros, vias = report.read_lef(lef_files)
design, units, regions, places = report.read_def(def_path, {row[1] for row in MAP_ROWS})


def start_layout():
    layout = db.Layout()
    layout.read(gds_path)
    return layout


def layer(layout, name):
    info = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "M5": (50, 0), "M8": (80, 0)}[name]
    return layout.layer(*info)


def shapes_near(layout, name, box):
    return db.Region(layout.top_cell().begin_shapes_rec_touching(layer(layout, name), box))


def write(layout, name, note):
    layout.update()
    layout.write(os.path.join(folder, name + ".gds"))
    print("%s: %s" % (name, note))


def pin_boxes(layout, instance, pin):
    master, x, y, orient = places[instance]
    place = report.placement(macros[master]["size"], x, y, orient, units, layout.dbu)
    return [place * db.Box(*(round(value / layout.dbu) for value in rect)) for rect in macros[master]["pins"][pin]]


# A VIA12 on the pin, where its M1 enclosure reaches past the M1 of the
# start layout and its cut is clear of every other cut.
def via_on_pin(layout, instance, pin):
    via = layout.cell("VIA_VIA12")
    cut = via.bbox_per_layer(layer(layout, "V1"))
    metal = via.bbox_per_layer(layer(layout, "M1"))
    for box in pin_boxes(layout, instance, pin):
        if box.height() == cut.height():
            spots = [(x, box.center().y) for x in range(box.left - cut.left, box.right - cut.right + 1, 4)]
        elif box.width() == cut.width():
            spots = [(box.center().x, box.bottom - cut.bottom), (box.center().x, box.top - cut.top)]
        else:
            continue
        for x, y in spots:
            here = db.Trans(x, y)
            standing = db.Region(here * metal) - shapes_near(layout, "M1", (here * metal).enlarged(40, 40))
            if standing.is_empty() or not shapes_near(layout, "V1", (here * cut).enlarged(70, 70)).is_empty():
                continue
            layout.top_cell().insert(db.CellInstArray(via.cell_index(), here))
            return "%s %s at (%.4f %.4f) um, %d nm2 of M1 outside the start's M1" % (
                instance, pin, x * layout.dbu, y * layout.dbu, round(standing.area() * layout.dbu ** 2 * 1e6))
    sys.exit("no place for a VIA12 on %s %s" % (instance, pin))


# The first top-level shape whose 0.1 um extension lies on free space
def lengthen(layout, name):
    index = layer(layout, name)
    step = round(0.1 / layout.dbu)
    for shape in layout.top_cell().shapes(index).each():
        box = shape.bbox()
        if box.width() >= box.height():
            added = db.Box(box.right, box.bottom, box.right + step, box.top)
        else:
            added = db.Box(box.left, box.top, box.right, box.top + step)
        if (shapes_near(layout, name, added) & db.Region(added)).is_empty():
            layout.top_cell().shapes(index).insert(added)
            return "wire at (%.3f %.3f) um 0.1 um longer" % (box.left * layout.dbu, box.bottom * layout.dbu)
    sys.exit("no %s wire could be lengthened" % name)


# ---------------------------------------------------------------------------
# Copies that the report must refuse or pass
# ---------------------------------------------------------------------------
layout = start_layout()
mapped = {row[1] for row in MAP_ROWS}
moved = sorted((inst.property(1), inst) for inst in layout.top_cell().each_inst()
               if inst.cell.name.startswith("NAND2x1_") and inst.property(1) not in mapped)[0]
shift = round(SITE / layout.dbu)
moved[1].trans = db.Trans(moved[1].trans.rot, moved[1].trans.is_mirror(), moved[1].trans.disp.x + shift,
                          moved[1].trans.disp.y)
write(layout, "cell_moved", "%s (%s) moved by %.3f um" % (moved[0], moved[1].cell.name, SITE))

layout = start_layout()
centres = [db.Point(*(round(value / units / layout.dbu) for value in places[name][1:3])) for name in mapped]
far = round(10 / layout.dbu)
for inst in layout.top_cell().each_inst():
    centre = inst.bbox().center()
    if not inst.cell.name.startswith("FILLER_") or min(centre.distance(point) for point in centres) < far:
        continue
    added = db.Box(centre.x - 36, centre.y - 44, centre.x + 36, centre.y + 44)
    if shapes_near(layout, "M1", added.enlarged(80, 80)).is_empty():
        layout.top_cell().shapes(layer(layout, "M1")).insert(added)
        write(layout, "m1_added", "18 x 22 nm in %s at (%.3f %.3f) um" % (
            inst.property(1), centre.x * layout.dbu, centre.y * layout.dbu))
        break

layout = start_layout()
write(layout, "via_unmapped", via_on_pin(layout, "spare_regs_aoi21_0", "B"))

layout = start_layout()
write(layout, "via_mapped", via_on_pin(layout, "spare_regs_sdfh_0", "CLK"))

layout = start_layout()
write(layout, "m5_changed", lengthen(layout, "M5"))

layout = start_layout()
write(layout, "m8_changed", lengthen(layout, "M8"))

layout = start_layout()
layout.top_cell().shapes(layout.layer(63, 0)).insert(db.Box(0, 0, 400, 400))
write(layout, "unknown_layer", "0.1 um square on 63/0")

layout = start_layout()
layout.top_cell().name = design + "_copy"
write(layout, "other_top", "top cell %s_copy" % design)

with open(gds_path, "rb") as source, open(os.path.join(folder, "truncated.gds"), "wb") as copy:
    copy.write(source.read(1 << 20))
print("truncated: first 1 MB")
