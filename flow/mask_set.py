#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_set.py  layers changed by a metal-only ECO, from two GDS files
# ---------------------------------------------------------------------------
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

MAP_HEADER = ["edit", "instance", "pin", "net", "was"]
MAP_EDITS = {"join", "drive", "keep", "move"}
VIA_EDITS = {"join", "drive", "move"}

# DEF orientations as KLayout transformation codes
ORIENTS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}

# ---------------------------------------------------------------------------
# Layer groups, by the base name of each layer in the kit's layer map
# ---------------------------------------------------------------------------
BELOW_M1 = {"well", "fin", "p_sub", "gate", "dummy", "gcut", "active", "nselect", "pselect",
            "lig", "lisd", "v0", "sdt", "slvt", "lvt", "sramvt", "sramdrc"}
OUTLINES = {"boundary", "comp", "text", "diearea", "die", "regions"}
MASK_SET = {"v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "v5", "m6", "v6", "m7", "v7"}
TOP_METALS = {"v8", "m8", "v9", "m9"}
GROUPS = ["below M1", "outline", "M1", "M1 cell", "mask set", "M8 to M9"]
STACK = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "v5", "m6", "v6", "m7", "v7",
         "m8", "v8", "m9", "v9"]


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# Spare mapping
# ---------------------------------------------------------------------------
def read_map(path):
    rows = []
    header = None
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        if header is None:
            header = fields
            if [field.strip() for field in fields] != MAP_HEADER:
                raise CheckError(f"{where}: header is not {' '.join(MAP_HEADER)}")
            continue
        if len(fields) != len(MAP_HEADER) or any(not field.strip() for field in fields):
            raise CheckError(f"{where}: {len(fields)} fields, expected {len(MAP_HEADER)} tab-separated")
        edit, instance, pin, net, was = (field.strip() for field in fields)
        if edit not in MAP_EDITS:
            raise CheckError(f"{where}: unknown edit {edit}")
        if edit == "drive" and was != "-":
            raise CheckError(f"{where}: a drive row must have - as was")
        if edit == "keep" and net != was:
            raise CheckError(f"{where}: a keep row must name the same net twice")
        if (instance, pin) in seen:
            raise CheckError(f"{where}: {instance} {pin} is named twice")
        seen.add((instance, pin))
        rows.append((edit, instance, pin))
    if header is None:
        raise CheckError(f"{path}: no header")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


# ---------------------------------------------------------------------------
# LEF: macro sizes, M1 pin shapes and the M1 enclosure of VIA12
# ---------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        macro = pin = via = layer = None
        for number, line in enumerate(read_text(path).splitlines(), start=1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None
                layer = None
            elif key == "END" or key == "OBS":
                layer = None
            elif macro is None and via is None:
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif key == "VIA":
                    via = words[1]
                    vias[via] = {}
            elif key == "SIZE" and macro is not None and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and macro is not None:
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif key == "LAYER" and (pin is not None or via is not None):
                layer = words[1]
            elif key == "RECT" and layer is not None:
                values = [float(word) for word in words[-4:]]
                if pin is not None and layer == "M1":
                    macros[macro]["pins"][pin].append(values)
                elif via is not None:
                    vias[via].setdefault(layer, []).append(values)
            elif key == "POLYGON" and pin is not None and layer == "M1":
                raise CheckError(f"{path}:{number}: M1 polygon of {macro} {pin} is not read")
    return macros, vias


def enclosure_overhang(vias):
    m1_vias = [via for via in vias.values() if set(via) == {"M1", "V1", "M2"}]
    if not m1_vias:
        raise CheckError("no via from M1 to M2 in the LEF files")
    overhang_x = overhang_y = 0.0
    for via in m1_vias:
        for metal in via["M1"]:
            for cut in via["V1"]:
                overhang_x = max(overhang_x, cut[0] - metal[0], metal[2] - cut[2])
                overhang_y = max(overhang_y, cut[1] - metal[1], metal[3] - cut[3])
    return overhang_x, overhang_y


# ---------------------------------------------------------------------------
# DEF: units, regions and the places of the mapped instances
# ---------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, wanted):
    units = design = None
    regions = []
    places = {}
    section = None
    statement = ""
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    ended = True
                    break
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words, statement = statement.split(), ""
            if section == "REGIONS":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                regions.extend(numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4))
                continue
            if words[0] != "-":
                raise CheckError(f"{path}: unparsed line in {section}: {' '.join(words)[:80]}")
            name = unescape(words[1])
            if name not in wanted:
                continue
            placed = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if placed is None or words[placed + 1] != "(" or words[placed + 5] not in ORIENTS:
                raise CheckError(f"{path}: component {name} has no placement")
            places[name] = (words[2], int(words[placed + 2]), int(words[placed + 3]), words[placed + 5])
    if units is None or design is None:
        raise CheckError(f"{path}: no DESIGN or UNITS line")
    if not ended:
        raise CheckError(f"{path}: no END COMPONENTS")
    return design, units, regions, places


# ---------------------------------------------------------------------------
# Kit layer names from the technology and its layer properties
# ---------------------------------------------------------------------------
def kit_layer_names(tech_path):
    try:
        technology = ElementTree.parse(tech_path).getroot()
        properties_path = os.path.join(os.path.dirname(tech_path), technology.findtext("layer-properties_file"))
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, TypeError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer map of {tech_path}: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1).strip()
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        names[(int(layer), int(datatype))] = name
    if not layer_map or not names:
        raise CheckError(f"{tech_path}: no layer names")
    return names


def layer_group(name, datatype):
    base = re.split(r"[. ]", name)[0].lower()
    if base in BELOW_M1:
        return "below M1"
    if base in OUTLINES:
        return "outline"
    if base == "m1":
        return "M1" if datatype == 0 else "M1 cell"
    if base in MASK_SET:
        return "mask set"
    if base in TOP_METALS:
        return "M8 to M9"
    return None


def stack_position(name):
    base = re.split(r"[. ]", name)[0].lower()
    return STACK.index(base) if base in STACK else -1


# ---------------------------------------------------------------------------
# XOR of one layer, in a forked worker
# ---------------------------------------------------------------------------
# The layouts are read once before the fork, so each worker shares them and
# keeps its own deep shape store for all the layers that it takes.
LAYOUTS = {}
LAYERS = {}
STORE = None


def layer_texts(layout, spec):
    texts = Counter()
    index = layout.find_layer(*spec)
    if index is None or not any(any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
                                for cell in layout.each_cell()):
        return texts
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare_layer(spec):
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    regions = []
    for layout in (LAYOUTS["start"], LAYOUTS["eco"]):
        index = layout.find_layer(*spec)
        shapes = layout.top_cell().begin_shapes_rec(index) if index is not None else None
        regions.append(db.Region(shapes, STORE) if shapes is not None else db.Region())
    difference = regions[0] ^ regions[1]
    difference.flatten()
    difference.merge()
    texts = layer_texts(LAYOUTS["start"], spec)
    texts.subtract(layer_texts(LAYOUTS["eco"], spec))
    changed_texts = sorted(key for key, count in texts.items() if count)
    result = {"spec": spec, "polygons": difference.count(), "area": difference.area(),
              "box": difference.bbox().to_s(), "texts": sum(abs(count) for count in texts.values()),
              "first_text": changed_texts[0] if changed_texts else None}
    if spec == LAYERS["M1"]:
        result["shapes"] = [polygon.to_s() for polygon in difference.each()]
    return result


# ---------------------------------------------------------------------------
# Reading the GDS files
# ---------------------------------------------------------------------------
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name not in tops:
        raise CheckError(f"{path}: no top cell {top_name} (top cells: {', '.join(tops) or 'none'})")
    if len(tops) > 1:
        raise CheckError(f"{path}: more than one top cell ({', '.join(tops)})")
    return layout


def classify(layouts, names, regions):
    specs = set()
    for layout in layouts:
        specs.update((info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes()))

    groups = {}
    unknown = []
    for spec in sorted(specs):
        name = names.get(spec)
        if name is None and regions is not None:
            # Layers that the DEF reader creates have no number in the kit,
            # so a nameless layer is taken only when it holds exactly the
            # DEF's regions in both files.
            same = True
            for layout in layouts:
                index = layout.find_layer(*spec)
                shapes = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
                same = same and (shapes ^ regions).is_empty()
            name = "REGIONS" if same else None
        group = layer_group(name, spec[1]) if name else None
        if group is None:
            unknown.append(f"{spec[0]}/{spec[1]}" + (f" ({name})" if name else ""))
        groups[spec] = (name or "", group)
    if unknown:
        raise CheckError(f"layer {', '.join(unknown)} cannot be classified")
    return groups


# ---------------------------------------------------------------------------
# Mapped pins on M1
# ---------------------------------------------------------------------------
def placement(size, x, y, orient, units, dbu):
    # The DEF point is the lower left of the placed outline.
    code = ORIENTS[orient]
    turned = db.Trans(code % 4, code >= 4, 0, 0)
    outline = turned * db.Box(0, 0, *(round(value / dbu) for value in size))
    return db.Trans(code % 4, code >= 4, round(x / units / dbu) - outline.left,
                    round(y / units / dbu) - outline.bottom)


def mapped_pins(rows, places, macros, units, dbu, eco):
    instances = {}
    for inst in eco.top_cell().each_inst():
        name = inst.property(1)
        if name is not None:
            instances[name] = inst

    pins = []
    for edit, instance, pin in rows:
        if instance not in places:
            raise CheckError(f"mapped instance {instance} is not in the DEF")
        master, x, y, orient = places[instance]
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"{instance}: master {master} is not in the LEF files")
        shapes = macros[master]["pins"].get(pin)
        if not shapes:
            raise CheckError(f"{instance}: {master} has no pin {pin} on M1")

        place = placement(macros[master]["size"], x, y, orient, units, dbu)
        found = instances.get(instance)
        if found is None or found.cell.name != master or found.trans != place or found.is_regular_array():
            seen = f"{found.cell.name} at {found.trans}" if found is not None else "missing"
            raise CheckError(f"{instance}: the ECO GDS does not hold {master} at {place} ({seen})")

        region = db.Region()
        for left, bottom, right, top in shapes:
            region.insert(place * db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu)))
        region.merge()
        pins.append((edit, instance, pin, region))
    return pins


def cuts_near(layout, box):
    index = layout.find_layer(*LAYERS["V1"])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))


def judge_m1(result, pins, layouts, overhang, dbu):
    changed = db.Region()
    for text in result.get("shapes", []):
        changed.insert(db.Polygon.from_s(text))

    # A change is taken when it lies inside the enclosure of a V1 cut that
    # overlaps a mapped pin, in either file, and inside that pin grown by the
    # enclosure's overhang.
    dx, dy = (round(value / dbu) for value in overhang)
    allowed = db.Region()
    matches = []
    for edit, instance, pin, region in pins:
        if edit not in VIA_EDITS:
            continue
        cuts = db.Region()
        for layout in layouts:
            cuts += cuts_near(layout, region.bbox().enlarged(dx + 100, dy + 100))
        enclosures = cuts.overlapping(region).sized(dx, dy, 2) & region.sized(dx, dy, 2)
        allowed += enclosures
        matched = changed.interacting(enclosures)
        matches.append((edit, instance, pin, matched.count(), (changed & enclosures).area()))
    outside = changed - allowed
    return matches, changed.interacting(outside) if not outside.is_empty() else db.Region(), outside


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Mask set of a metal-only ECO: the GDS layers that changed.")
    parser.add_argument("--start", required=True, help="GDS before the ECO")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--map", required=True, help="spare mapping of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out")
    args = parser.parse_args()
    began = time.time()
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    failures = []
    try:
        rows = read_map(args.map)
        macros, vias = read_lef(args.lef)
        overhang = enclosure_overhang(vias)
        names = kit_layer_names(args.tech)
        for layer in ("M1", "V1"):
            LAYERS[layer] = next((spec for spec, name in names.items() if name == layer), None)
            if LAYERS[layer] is None:
                raise CheckError(f"{args.tech}: no layer {layer} in the layer map")
        wanted = {instance for _, instance, _ in rows}
        design, units, def_regions, places = read_def(args.def_file, wanted)
        if design != args.top:
            raise CheckError(f"{args.def_file} is design {design}, not {args.top}")

        LAYOUTS["start"] = read_gds(args.start, args.top)
        LAYOUTS["eco"] = read_gds(args.eco, args.top)
        dbu = LAYOUTS["start"].dbu
        if abs(LAYOUTS["eco"].dbu - dbu) > 1e-12:
            raise CheckError(f"the GDS files have different units ({dbu} and {LAYOUTS['eco'].dbu} um)")
        regions = db.Region()
        for left, bottom, right, top in def_regions:
            regions.insert(db.Box(*(round(value / units / dbu) for value in (left, bottom, right, top))))
        groups = classify((LAYOUTS["start"], LAYOUTS["eco"]), names, regions if def_regions else None)
        pins = mapped_pins(rows, places, macros, units, dbu, LAYOUTS["eco"])

        # Every layer at once, one worker per thread
        threads = max(1, min(args.threads, 4))
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = {result["spec"]: result for result in pool.imap_unordered(compare_layer, sorted(groups))}
    except (CheckError, RuntimeError, ValueError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)

    # Layer table
    say(f"Mask set of {args.eco}")
    say(f"against     {args.start}")
    via_pins = sum(1 for pin in pins if pin[0] in VIA_EDITS)
    say(f"top cell {args.top}, {len(groups)} layers, {via_pins} mapped pins with a via edit, {threads} threads")
    say()
    say(f"{'Layer':<8} {'Name':<16} {'Group':<10} {'XOR um2':>12} {'Polygons':>9} {'Texts':>6}  Result")
    area_unit = dbu * dbu
    mask_set = []
    m1_note = []
    for spec in sorted(groups, key=lambda spec: (GROUPS.index(groups[spec][1]), stack_position(groups[spec][0]), spec)):
        name, group = groups[spec]
        result = results[spec]
        label = f"{spec[0]}/{spec[1]}"
        changed = result["polygons"] > 0 or result["texts"] > 0
        if result["polygons"]:
            where = db.Box.from_s(result["box"]).to_dtype(dbu)
            at = f"within ({where.left:.3f} {where.bottom:.3f}) ({where.right:.3f} {where.top:.3f}) um"
        elif result["first_text"]:
            string, x, y = result["first_text"]
            at = f"first text {string} at ({x * dbu:.3f} {y * dbu:.3f}) um"
        if not changed:
            verdict = "unchanged"
        elif group == "mask set":
            verdict = "changed"
            mask_set.append(name)
        elif group == "M1":
            matches, stray, outside = judge_m1(result, pins, (LAYOUTS["start"], LAYOUTS["eco"]), overhang, dbu)
            if stray.is_empty() and not result["texts"]:
                verdict = "changed at via enclosures of mapped pins"
                mask_set.append(name)
            else:
                verdict = "FAIL off the via enclosures of mapped pins"
                if not stray.is_empty():
                    first = stray.bbox().to_dtype(dbu)
                    at = f"within ({first.left:.3f} {first.bottom:.3f}) ({first.right:.3f} {first.top:.3f}) um"
                failures.append(f"M1 changed off the via enclosures of mapped pins: {stray.count()} of "
                                f"{result['polygons']} XOR polygons, {outside.area() * area_unit:.6f} um2 outside, "
                                f"{result['texts']} texts, {at}")
            m1_note = matches
        elif group == "below M1":
            verdict = "FAIL"
            failures.append(f"{label} {name} below M1 changed: {result['polygons']} polygons, "
                            f"{result['texts']} texts, {at}")
        elif group == "M8 to M9":
            verdict = "FAIL"
            failures.append(f"{label} {name} changed, M8 and M9 must not: {result['polygons']} polygons, {at}")
        else:
            verdict = "FAIL"
            failures.append(f"{label} {name} ({group}) changed: {result['polygons']} polygons, "
                            f"{result['texts']} texts, {at}")
        say(f"{label:<8} {name:<16} {group:<10} {result['area'] * area_unit:>12.6f} {result['polygons']:>9} "
            f"{result['texts']:>6}  {verdict}")

    # M1 changes at the mapped pins
    if m1_note:
        width = max(len(instance) for _, instance, _, _, _ in m1_note)
        say()
        say("M1 changes at the mapped pins")
        say(f"{'Edit':<6} {'Instance':<{width}} {'Pin':<5} {'Polygons':>8} {'XOR um2':>10}")
        for edit, instance, pin, count, area in m1_note:
            say(f"{edit:<6} {instance:<{width}} {pin:<5} {count:>8} {area * area_unit:>10.6f}")

    say()
    say(f"Mask set: {' '.join(mask_set) if mask_set else 'none'}")
    say(f"FIGURE mask_layers {len(mask_set)}")
    say(f"compared in {time.time() - began:.0f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    if not failures:
        say(f"PASS mask set: {' '.join(mask_set)}" if mask_set else "PASS no layer changed")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
