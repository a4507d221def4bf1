#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_changes.py  cells, nets, wiring and sites changed between DEFs
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import gzip
import hashlib
import io
import sys
import time
from bisect import bisect_right
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
REQUIRED = ["DESIGN", "UNITS", "DIEAREA", "ROW", "COMPONENTS", "SPECIALNETS", "NETS", "END DESIGN"]

# Top-level sections that are passed over up to their END line.
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS",
                    "COMPONENTMASKSHIFT"}
SIMPLE_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY",
                     "HISTORY", "TRACKS", "GCELLGRID"}


class DefError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: layers, vias, sites and macro sizes
# ---------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.layer_types = {}
        self.layer_order = []
        self.via_layers = {}
        self.sites = {}
        self.masters = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    library = Library()
    named_blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
    keyword_blocks = {"PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"}
    for path in paths:
        block = None
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if block is None:
                    if key in named_blocks and len(words) > 1:
                        block, name = key, words[1]
                        if key == "LAYER":
                            library.layer_order.append(name)
                        elif key == "VIA":
                            library.via_layers[name] = []
                    elif key in keyword_blocks:
                        block, name = key, ("ENDEXT" if key == "BEGINEXT" else key)
                    continue
                if (key == "END" and len(words) > 1 and words[1] == name) or (name == "ENDEXT" and key == "ENDEXT"):
                    block = None
                elif block == "LAYER" and key == "TYPE":
                    library.layer_types[name] = words[1]
                elif block == "VIA" and key == "LAYER":
                    library.via_layers[name].append(words[1])
                elif block == "SITE" and key == "SIZE":
                    library.sites[name] = (float(words[1]), float(words[3]))
                elif block == "MACRO" and key == "SIZE":
                    library.masters[name] = (float(words[1]), float(words[3]))
    return library


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------
class Net:
    __slots__ = ("connections", "use", "digest", "lengths", "vias", "routed")

    def __init__(self):
        self.connections = ()
        self.use = ""
        self.digest = b""
        self.lengths = {}
        self.vias = Counter()
        self.routed = False


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.special = {}
        self.via_layers = {}
        self.sections = set()


class DefReader:
    def __init__(self, path, library, partner=None):
        self.path = path
        self.library = library
        self.partner = partner
        self.number = 0
        self.layout = Layout(path)

    def fail(self, message):
        raise DefError("%s: line %d: %s" % (self.path, self.number, message))

    def lines(self, handle):
        for line in handle:
            self.number += 1
            yield line

    # A statement is a list of tokens up to its semicolon, over any number of
    # lines; the END line of the section closes the generator.
    def statements(self, lines, section):
        tokens = []
        for line in lines:
            words = line.split()
            if not words or words[0][0] == "#":
                continue
            if words[0] == "END" and not tokens:
                if len(words) < 2 or words[1] != section:
                    self.fail("END %s where END %s was expected" % (" ".join(words[1:]), section))
                return
            if words[-1] == ";" and ";" not in words[:-1]:
                tokens.extend(words)
                yield tokens
                tokens = []
                continue
            for word in words:
                tokens.append(word)
                if word == ";":
                    yield tokens
                    tokens = []
        self.fail("file ends inside %s" % section)

    def read(self):
        layout = self.layout
        try:
            handle = open_text(self.path)
        except OSError as error:
            raise DefError("%s: %s" % (self.path, error.strerror))
        with handle:
            lines = self.lines(handle)
            for line in lines:
                words = line.split()
                if not words or words[0][0] == "#":
                    continue
                key = words[0]
                if key == "END":
                    if words[1:2] == ["DESIGN"]:
                        layout.sections.add("END DESIGN")
                        break
                    self.fail("END %s outside its section" % " ".join(words[1:]))
                if key in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
                    if key in layout.sections:
                        self.fail("second %s section" % key)
                    layout.sections.add(key)
                    expected = self.count(words)
                    found = getattr(self, "read_" + key.lower())(self.statements(lines, key))
                    if found != expected:
                        self.fail("%s holds %d statements, its header says %d" % (key, found, expected))
                    continue
                if key in SKIPPED_SECTIONS:
                    self.skip(lines, key)
                    continue
                if key == "BEGINEXT":
                    self.skip(lines, "ENDEXT")
                    continue
                statement = words
                while statement[-1] != ";":
                    extra = next(lines, None)
                    if extra is None:
                        self.fail("file ends inside %s" % key)
                    statement = statement + extra.split()
                if key == "DESIGN":
                    layout.design = statement[1]
                    if self.partner:
                        check_pair(self.partner, layout, "design")
                elif key == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"]:
                        self.fail("UNITS other than DISTANCE MICRONS")
                    layout.units = int(statement[3])
                    if self.partner:
                        check_pair(self.partner, layout, "units")
                elif key == "DIEAREA":
                    layout.die = " ".join(statement[1:-1])
                elif key == "ROW":
                    self.read_row(statement)
                elif key not in SIMPLE_STATEMENTS:
                    self.fail("unknown statement %s" % key)
                layout.sections.add(key)
        missing = [name for name in REQUIRED if name not in layout.sections]
        if missing:
            raise DefError("%s: no %s (file cut short or not a routed layout)" % (self.path, ", ".join(missing)))
        return layout

    def count(self, words):
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            self.fail("malformed %s header" % words[0])
        return int(words[1])

    def skip(self, lines, section):
        for line in lines:
            words = line.split()
            if words and ((words[0] == "END" and words[1:2] == [section]) or words[0] == section == "ENDEXT"):
                return
        self.fail("file ends inside %s" % section)

    def read_row(self, words):
        try:
            x, y = int(words[3]), int(words[4])
            count, step = 1, 0
            if len(words) > 7 and words[6] == "DO":
                count = int(words[7])
                if int(words[9]) != 1:
                    self.fail("row %s is not one site high" % words[1])
                if len(words) > 11 and words[10] == "STEP":
                    step = int(words[11])
        except (IndexError, ValueError):
            self.fail("malformed ROW")
        self.layout.rows.append((y, x, count, step, words[2]))

    # -----------------------------------------------------------------------
    # VIAS: the layers of each via that the DEF defines itself
    # -----------------------------------------------------------------------
    def read_vias(self, statements):
        found = 0
        for tokens in statements:
            if tokens[0] != "-":
                self.fail("VIAS statement without a leading '-'")
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.extend(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON") and index > 0 and tokens[index - 1] == "+":
                    layers.append(tokens[index + 1])
            self.layout.via_layers[tokens[1]] = layers
            found += 1
        return found

    # -----------------------------------------------------------------------
    # COMPONENTS: name, master and placement
    # -----------------------------------------------------------------------
    def read_components(self, statements):
        components = self.layout.components
        found = 0
        for tokens in statements:
            if tokens[0] != "-" or len(tokens) < 4:
                self.fail("malformed component statement")
            name, master = tokens[1], tokens[2]
            status, x, y, orient = "UNPLACED", None, None, None
            index = 3
            end = len(tokens) - 1
            try:
                while index < end:
                    if tokens[index] != "+":
                        self.fail("unexpected %s in component %s" % (tokens[index], name))
                    keyword = tokens[index + 1]
                    if keyword in PLACEMENTS:
                        if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                            self.fail("malformed placement of component %s" % name)
                        status, x, y, orient = keyword, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                        index += 7
                    elif keyword in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
                        index += 3
                    elif keyword == "UNPLACED":
                        index += 2
                    elif keyword == "HALO":
                        index += 7 if tokens[index + 2] == "SOFT" else 6
                    elif keyword == "ROUTEHALO":
                        index += 5
                    elif keyword == "PROPERTY":
                        index += 2
                        while tokens[index] not in ("+", ";"):
                            index += 2
                    else:
                        self.fail("unknown statement + %s in component %s" % (keyword, name))
            except (IndexError, ValueError):
                self.fail("malformed component %s" % name)
            if index != end:
                self.fail("malformed component %s" % name)
            if name in components:
                self.fail("component %s twice" % name)
            components[name] = (master, status, x, y, orient)
            found += 1
        return found

    # -----------------------------------------------------------------------
    # NETS and SPECIALNETS: connections, use and wiring
    # -----------------------------------------------------------------------
    def read_nets(self, statements):
        return self.read_net_section(statements, self.layout.nets, False)

    def read_specialnets(self, statements):
        return self.read_net_section(statements, self.layout.special, True)

    def read_net_section(self, statements, nets, special):
        found = 0
        for tokens in statements:
            if tokens[0] != "-" or len(tokens) < 3:
                self.fail("malformed net statement")
            name = tokens[1]
            net = Net()
            wiring = Wiring(self, name)
            connections = []
            index = 2
            end = len(tokens) - 1
            try:
                while tokens[index] == "(":
                    close = tokens.index(")", index)
                    connections.append(tokens[index + 1] + " " + tokens[index + 2])
                    index = close + 1
                while index < end:
                    if tokens[index] != "+":
                        self.fail("unexpected %s in net %s" % (tokens[index], name))
                    keyword = tokens[index + 1]
                    if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        wiring.items.append(keyword)
                        index = wiring.read(tokens, index + 2, special)
                    elif keyword == "SHIELD" and special:
                        wiring.items.append("SHIELD " + tokens[index + 2])
                        index = wiring.read(tokens, index + 3, special)
                    elif keyword == "USE":
                        net.use = tokens[index + 2]
                        index += 3
                    elif keyword == "NONDEFAULTRULE":
                        wiring.items.append("NONDEFAULTRULE " + tokens[index + 2])
                        index += 3
                    elif keyword in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK",
                                     "FREQUENCY", "SHIELDNET", "VOLTAGE"):
                        index += 3
                    elif keyword == "FIXEDBUMP":
                        index += 2
                    elif keyword == "PROPERTY":
                        index += 2
                        while tokens[index] not in ("+", ";"):
                            index += 2
                    elif special and keyword in ("RECT", "POLYGON", "VIA"):
                        index = wiring.read_shape(tokens, index + 1)
                    else:
                        self.fail("unknown statement + %s in net %s" % (keyword, name))
            except (IndexError, ValueError):
                self.fail("malformed net %s" % name)
            if index != end:
                self.fail("malformed net %s" % name)
            if name in nets:
                self.fail("net %s twice" % name)
            connections.sort()
            net.connections = tuple(connections)
            wiring.finish(net)
            nets[name] = net
            found += 1
        return found


# ---------------------------------------------------------------------------
# Wiring of one net, normalized
# ---------------------------------------------------------------------------
# Straight pieces on one layer, track and style are merged where they overlap
# or touch, so that the same metal written as other pieces compares equal.
class Wiring:
    def __init__(self, reader, name):
        self.reader = reader
        self.name = name
        self.items = []
        self.pieces = defaultdict(list)
        self.other_lengths = Counter()
        self.vias = Counter()

    def via_layers(self, via):
        layers = self.reader.layout.via_layers.get(via) or self.reader.library.via_layers.get(via)
        if not layers:
            self.reader.fail("via %s of net %s is defined neither in the DEF nor in the LEF" % (via, self.name))
        return layers

    def read(self, tokens, index, special):
        layer = tokens[index]
        index += 1
        attributes = ""
        if special:
            attributes = "w" + tokens[index]
            index += 1
        point = None
        mask = ""
        while True:
            token = tokens[index]
            if token == "(":
                if tokens[index + 3] == ")":
                    x, y = tokens[index + 1], tokens[index + 2]
                    extension = None
                    index += 4
                else:
                    x, y, extension = tokens[index + 1], tokens[index + 2], tokens[index + 3]
                    if tokens[index + 4] != ")":
                        self.reader.fail("malformed point in net %s" % self.name)
                    index += 5
                if point is None:
                    if x == "*" or y == "*":
                        self.reader.fail("first point of a path in net %s has '*'" % self.name)
                    new = (int(x), int(y))
                else:
                    new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                    self.add_piece(layer, attributes + mask, point, new)
                    mask = ""
                if extension is not None:
                    self.items.append("E %s %d %d %s" % (layer, new[0], new[1], extension))
                point = new
            elif token == "NEW":
                layer = tokens[index + 1]
                index += 2
                attributes = ""
                if special:
                    attributes = "w" + tokens[index]
                    index += 1
                point = None
                mask = ""
            elif token == "+" or token == ";":
                if special and token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    attributes += " %s%s" % (tokens[index + 1][:2], tokens[index + 2])
                    index += 3
                    continue
                return index
            elif token == "MASK":
                mask = " m" + tokens[index + 1]
                index += 2
            elif token == "TAPER":
                attributes += " t"
                index += 1
            elif token in ("TAPERRULE", "STYLE"):
                attributes += " %s%s" % (token[:2], tokens[index + 1])
                index += 2
            elif token == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    self.reader.fail("malformed RECT in net %s" % self.name)
                self.items.append("R %s %d %d %s%s" % (layer, point[0], point[1], " ".join(tokens[index + 2:index + 6]), mask))
                mask = ""
                index += 7
            elif token == "VIRTUAL":
                point = (int(tokens[index + 2]), int(tokens[index + 3]))
                self.items.append("X %s %d %d" % (layer, point[0], point[1]))
                index += 5
            else:
                if point is None:
                    self.reader.fail("via %s without a point in net %s" % (token, self.name))
                orient = ""
                if tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                index += 1
                if tokens[index] == "DO":
                    orient += " " + " ".join(tokens[index:index + 7])
                    index += 7
                self.items.append("V %s %d %d %s%s" % (token, point[0], point[1], orient, mask))
                mask = ""
                self.vias[token] += 1
                # The path goes on from the via on its other metal layer.
                others = [name for name in self.via_layers(token)
                          if name != layer and self.reader.library.layer_types.get(name) == "ROUTING"]
                if others:
                    layer = others[0]

    def read_shape(self, tokens, index):
        keyword = tokens[index]
        end = index + 1
        while tokens[end] not in ("+", ";"):
            end += 1
        if keyword == "VIA":
            self.vias[tokens[index + 1]] += 1
        self.items.append(" ".join(tokens[index:end]))
        return end

    def add_piece(self, layer, attributes, start, end):
        if start[1] == end[1]:
            low, high = sorted((start[0], end[0]))
            self.pieces[(layer, "H", start[1], attributes)].append((low, high))
        elif start[0] == end[0]:
            low, high = sorted((start[1], end[1]))
            self.pieces[(layer, "V", start[0], attributes)].append((low, high))
        else:
            first, second = sorted((start, end))
            self.items.append("D %s %d %d %d %d %s" % (layer, first[0], first[1], second[0], second[1], attributes))
            self.other_lengths[layer] += ((end[0] - start[0]) ** 2 + (end[1] - start[1]) ** 2) ** 0.5

    def finish(self, net):
        lengths = Counter(self.other_lengths)
        items = self.items
        for (layer, direction, track, attributes), spans in self.pieces.items():
            spans.sort()
            low, high = spans[0]
            for next_low, next_high in spans[1:]:
                if next_low <= high:
                    high = max(high, next_high)
                    continue
                items.append("W %s %s %d %d %d %s" % (layer, direction, track, low, high, attributes))
                lengths[layer] += high - low
                low, high = next_low, next_high
            items.append("W %s %s %d %d %d %s" % (layer, direction, track, low, high, attributes))
            lengths[layer] += high - low
        net.routed = bool(self.pieces or self.vias or self.other_lengths)
        net.lengths = lengths
        net.vias = self.vias
        if items:
            items.sort()
            net.digest = hashlib.blake2b("\n".join(items).encode(), digest_size=16).digest()


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
class Classes:
    def __init__(self, fill_patterns, tap_patterns):
        self.fill_patterns = fill_patterns
        self.tap_patterns = tap_patterns
        self.cache = {}

    def __call__(self, master):
        kind = self.cache.get(master)
        if kind is None:
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in self.fill_patterns):
                kind = "fill"
            elif any(fnmatch.fnmatchcase(master, pattern) for pattern in self.tap_patterns):
                kind = "tap"
            else:
                kind = "logic"
            self.cache[master] = kind
        return kind


# The final DEF is checked against the start as soon as its header is read.
def check_pair(start, final, item="all"):
    if item in ("all", "design") and start.design != final.design:
        raise DefError("the DEFs hold different designs: %s (%s) and %s (%s)"
                       % (start.design, start.path, final.design, final.path))
    if item in ("all", "units") and start.units != final.units:
        raise DefError("the DEFs have different units: %d (%s) and %d (%s) per um"
                       % (start.units, start.path, final.units, final.path))


def compare_cells(start, final, classes):
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, cell in final.components.items():
        if classes(cell[0]) != "logic":
            continue
        old = start.components.get(name)
        if old is None or classes(old[0]) != "logic":
            changes["added"].append((cell[0], name, cell))
            continue
        if old[0] != cell[0]:
            changes["resized"].append((cell[0], name, old))
        if old[2:] != cell[2:]:
            changes["moved"].append((cell[0], name, old, cell))
    for name, cell in start.components.items():
        if classes(cell[0]) != "logic":
            continue
        new = final.components.get(name)
        if new is None or classes(new[0]) != "logic":
            changes["removed"].append((cell[0], name, cell))
    return changes


# Fill and tap cells are matched by master, place and orientation, since a
# refill may give the same cells new names.
def compare_physical(start, final, classes):
    def placed(layout):
        cells = defaultdict(Counter)
        for master, status, x, y, orient in layout.components.values():
            kind = classes(master)
            if kind != "logic":
                cells[kind][(master, x, y, orient)] += 1
        return cells

    def by_master(cells):
        counts = Counter()
        for key, count in cells.items():
            counts[key[0]] += count
        return counts

    before, after = placed(start), placed(final)
    table = {}
    for kind in ("fill", "tap"):
        columns = [by_master(before[kind]), by_master(after[kind]),
                   by_master(after[kind] - before[kind]), by_master(before[kind] - after[kind])]
        masters = sorted(set(columns[0]) | set(columns[1]))
        table[kind] = [(master,) + tuple(column[master] for column in columns) for master in masters]
    return table


def is_clock(net, clock_pins):
    if net.use == "CLOCK":
        return True
    return any(connection.split(" ", 1)[1] in clock_pins for connection in net.connections)


def compare_nets(start, final, clock_pins):
    groups = {kind: {"added": [], "removed": [], "reconnected": [], "rerouted": []} for kind in ("signal", "clock")}
    for name, net in final.nets.items():
        old = start.nets.get(name)
        kind = "clock" if is_clock(net, clock_pins) or (old and is_clock(old, clock_pins)) else "signal"
        if old is None:
            groups[kind]["added"].append(name)
            continue
        if old.connections != net.connections:
            groups[kind]["reconnected"].append(name)
        if old.digest != net.digest:
            groups[kind]["rerouted"].append(name)
    for name, net in start.nets.items():
        if name not in final.nets:
            kind = "clock" if is_clock(net, clock_pins) else "signal"
            groups[kind]["removed"].append(name)
    return groups


def net_totals(layout, clock_pins):
    totals = {"signal": Counter(), "clock": Counter()}
    counts = Counter()
    unrouted = Counter()
    vias = Counter()
    for net in layout.nets.values():
        kind = "clock" if is_clock(net, clock_pins) else "signal"
        totals[kind].update(net.lengths)
        counts[kind] += 1
        vias.update(net.vias)
        if not net.routed and len(net.connections) > 1:
            unrouted[kind] += 1
    supply = Counter()
    for net in layout.special.values():
        supply.update(net.lengths)
    return totals, counts, unrouted, vias, supply


def via_cut_layers(vias, layout, library):
    cuts = Counter()
    for via, count in vias.items():
        layers = layout.via_layers.get(via) or library.via_layers.get(via) or []
        cut = next((name for name in layers if library.layer_types.get(name) == "CUT"), "?")
        cuts[cut] += count
    return cuts


# ---------------------------------------------------------------------------
# Base layers: the occupant of every placement site
# ---------------------------------------------------------------------------
# The occupant of a site is the master, origin and orientation of the cell
# over it, so that a renamed cell in the same place changes no site.
def site_map(layout, library):
    rows_at = defaultdict(list)
    for y, x, count, step, site in layout.rows:
        rows_at[y].append((x, count, step, site, [None] * count))
    for rows in rows_at.values():
        rows.sort(key=lambda row: row[0])
    row_ys = sorted(rows_at)
    starts = {y: [row[0] for row in rows] for y, rows in rows_at.items()}
    overlaps = 0
    units = layout.units
    for name, (master, status, x, y, orient) in layout.components.items():
        if x is None:
            continue
        size = library.masters.get(master)
        if size is None:
            raise DefError("%s: master %s of %s has no SIZE in the LEF files" % (layout.path, master, name))
        width, height = size
        if orient in TURNED:
            width, height = height, width
        width, height = round(width * units), round(height * units)
        occupant = (master, x, y, orient)
        for row_y in row_ys[bisect_right(row_ys, y - 1):bisect_right(row_ys, y + height - 1)]:
            rows = rows_at[row_y]
            position = bisect_right(starts[row_y], x + width - 1) - 1
            while position >= 0:
                row_x, count, step, site, occupants = rows[position]
                if row_x + count * step <= x:
                    break
                first = max(0, (x - row_x) // step)
                last = min(count, -(-(x + width - row_x) // step))
                for index in range(first, last):
                    if occupants[index] is not None:
                        overlaps += 1
                    occupants[index] = occupant
                position -= 1
    return rows_at, overlaps


def compare_sites(start, final, library, classes):
    before, before_overlaps = site_map(start, library)
    after, after_overlaps = site_map(final, library)
    transitions = Counter()
    total = 0
    uncompared = 0
    site_names = set()
    for y, rows in before.items():
        final_rows = {(row[0], row[1], row[2]): row[4] for row in after.get(y, [])}
        for row_x, count, step, site, occupants in rows:
            total += count
            site_names.add(site)
            other = final_rows.get((row_x, count, step))
            if other is None:
                uncompared += count
                continue
            if other == occupants:
                continue
            for old, new in zip(occupants, other):
                if old != new:
                    transitions[(kind_of(old, classes), kind_of(new, classes))] += 1
    return transitions, total, uncompared, site_names, before_overlaps, after_overlaps


def kind_of(occupant, classes):
    return "empty" if occupant is None else classes(occupant[0])


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def signed(value, digits=0):
    text = "%+.*f" % (digits, value)
    return "0" if float(text) == 0 else text


def write_report(out, start, final, library, classes, arguments, began):
    units = start.units
    cells = compare_cells(start, final, classes)
    physical = compare_physical(start, final, classes)
    groups = compare_nets(start, final, arguments.clock_pins)
    start_totals, start_counts, start_unrouted, start_vias, start_supply = net_totals(start, arguments.clock_pins)
    final_totals, final_counts, final_unrouted, final_vias, final_supply = net_totals(final, arguments.clock_pins)
    supply_changed = sorted(name for name in set(start.special) | set(final.special)
                            if name not in start.special or name not in final.special
                            or start.special[name].digest != final.special[name].digest)
    transitions, total_sites, uncompared, site_names, before_overlaps, after_overlaps = \
        compare_sites(start, final, library, classes)
    changed_sites = sum(transitions.values())
    site_width, site_height = library.sites.get(next(iter(site_names)), (0.0, 0.0)) if len(site_names) == 1 else (0.0, 0.0)
    site_area = site_width * site_height
    seconds = time.monotonic() - began

    def line(text=""):
        out.write(text + "\n")

    line("Layout changes of %s" % start.design)
    line("  start  %s  (%d components, %d nets)" % (start.path, len(start.components), len(start.nets)))
    line("  final  %s  (%d components, %d nets)" % (final.path, len(final.components), len(final.nets)))
    if start.die != final.die:
        line("  die area changed: %s -> %s" % (start.die, final.die))
    line("  fill cells: %s" % " ".join(arguments.fill_cells))
    line("  tap cells: %s" % " ".join(arguments.tap_cells))
    line("  clock nets: USE CLOCK or a connection to pin %s" % " ".join(arguments.clock_pins))
    line("  read and compared in %.1f s" % seconds)
    line()

    # Summary
    fill_added = sum(row[3] for row in physical["fill"])
    fill_removed = sum(row[4] for row in physical["fill"])
    tap_added = sum(row[3] for row in physical["tap"])
    tap_removed = sum(row[4] for row in physical["tap"])
    summary = [
        ("logic cells added", len(cells["added"])),
        ("logic cells removed", len(cells["removed"])),
        ("logic cells resized", len(cells["resized"])),
        ("logic cells moved", len(cells["moved"])),
        ("fill cells added", fill_added),
        ("fill cells removed", fill_removed),
        ("tap cells added", tap_added),
        ("tap cells removed", tap_removed),
    ]
    for kind in ("signal", "clock"):
        for change in ("added", "removed", "reconnected", "rerouted"):
            summary.append(("%s nets %s" % (kind, change), len(groups[kind][change])))
    summary.append(("supply nets changed", len(supply_changed)))
    summary.append(("sites changed", changed_sites))
    line("Summary")
    for label, value in summary:
        line("  %-28s %8d" % (label, value))
    line()

    # Logic cells by master
    line("Logic cells by master (a resized cell under its final master)")
    per_master = defaultdict(Counter)
    for change in ("added", "removed", "resized", "moved"):
        for entry in cells[change]:
            per_master[entry[0]][change] += 1
    if per_master:
        line("  %-28s %8s %8s %8s %8s" % ("master", "added", "removed", "resized", "moved"))
        for master in sorted(per_master):
            counts = per_master[master]
            line("  %-28s %8d %8d %8d %8d" % (master, counts["added"], counts["removed"], counts["resized"], counts["moved"]))
    else:
        line("  none")
    line()

    # Fill and tap cells
    line("Fill and tap cells by master (matched by master, place and orientation)")
    line("  %-28s %8s %8s %8s %8s" % ("master", "start", "final", "added", "removed"))
    for kind in ("fill", "tap"):
        for master, before, after, added, removed in physical[kind]:
            line("  %-28s %8d %8d %8d %8d" % (master, before, after, added, removed))
    line()

    # Nets
    line("Nets")
    line("  %-8s %8s %8s %8s %8s %12s %9s %15s" % ("kind", "start", "final", "added", "removed", "reconnected",
                                                   "rerouted", "unrouted s/f"))
    for kind in ("signal", "clock"):
        line("  %-8s %8d %8d %8d %8d %12d %9d %15s" % (
            kind, start_counts[kind], final_counts[kind], len(groups[kind]["added"]), len(groups[kind]["removed"]),
            len(groups[kind]["reconnected"]), len(groups[kind]["rerouted"]),
            "%d/%d" % (start_unrouted[kind], final_unrouted[kind])))
    line("  supply nets in SPECIALNETS: %d start, %d final, %d changed%s" % (
        len(start.special), len(final.special), len(supply_changed),
        (" (%s)" % " ".join(supply_changed)) if supply_changed else ""))
    line()

    # Wire length
    used = set()
    for totals in (start_totals, final_totals):
        for kind in totals.values():
            used.update(layer for layer, length in kind.items() if length)
    routing = [layer for layer in library.layer_order if library.layer_types.get(layer) == "ROUTING"]
    highest = max([routing.index(layer) for layer in used if layer in routing] + [0])
    layers = routing[:highest + 1] + sorted(used - set(routing))
    line("Wire length of the NETS section (um, centre lines, overlaps counted once)")
    line("  %-6s %12s %12s %10s %12s %12s %10s" % ("layer", "start", "final", "change", "clock start", "clock final",
                                                  "change"))
    sums = [0.0] * 6
    for layer in layers:
        values = [
            (start_totals["signal"][layer] + start_totals["clock"][layer]) / units,
            (final_totals["signal"][layer] + final_totals["clock"][layer]) / units,
            start_totals["clock"][layer] / units,
            final_totals["clock"][layer] / units,
        ]
        row = [values[0], values[1], values[1] - values[0], values[2], values[3], values[3] - values[2]]
        sums = [a + b for a, b in zip(sums, row)]
        line("  %-6s %12.3f %12.3f %10s %12.3f %12.3f %10s" % (layer, row[0], row[1], signed(row[2], 3), row[3], row[4],
                                                              signed(row[5], 3)))
    line("  %-6s %12.3f %12.3f %10s %12.3f %12.3f %10s" % ("total", sums[0], sums[1], signed(sums[2], 3), sums[3], sums[4],
                                                          signed(sums[5], 3)))
    line()

    line("Vias of the NETS section by cut layer")
    start_cuts = via_cut_layers(start_vias, start, library)
    final_cuts = via_cut_layers(final_vias, final, library)
    line("  %-6s %12s %12s %10s" % ("cut", "start", "final", "change"))
    cut_order = [layer for layer in library.layer_order if library.layer_types.get(layer) == "CUT"] + ["?"]
    for cut in cut_order:
        if start_cuts[cut] or final_cuts[cut]:
            line("  %-6s %12d %12d %10s" % (cut, start_cuts[cut], final_cuts[cut], signed(final_cuts[cut] - start_cuts[cut])))
    line()

    # The supply is reported apart from the signal wiring.
    line("Wire length of the SPECIALNETS section (um, supply rails and straps, centre lines)")
    line("  %-6s %12s %12s %10s" % ("layer", "start", "final", "change"))
    for layer in [layer for layer in routing if start_supply[layer] or final_supply[layer]]:
        before, after = start_supply[layer] / units, final_supply[layer] / units
        line("  %-6s %12.3f %12.3f %10s" % (layer, before, after, signed(after - before, 3)))
    line()

    # Base layers
    line("Base layers: placement sites whose occupant changed")
    line("  An occupant is the master, origin and orientation of the cell over the site.")
    if site_area:
        line("  site %s, %.3f x %.3f um, %d sites in rows (%.1f um2)" % (
            next(iter(site_names)), site_width, site_height, total_sites, total_sites * site_area))
    else:
        line("  sites of %s, %d sites in rows" % (" ".join(sorted(site_names)), total_sites))
    if uncompared:
        line("  %d sites lie in rows that the final DEF does not have, and were not compared" % uncompared)
    if before_overlaps or after_overlaps:
        line("  sites under two cells: %d start, %d final" % (before_overlaps, after_overlaps))
    line("  %-8s %-8s %10s %12s" % ("start", "final", "sites", "um2"))
    for (old, new), count in sorted(transitions.items()):
        line("  %-8s %-8s %10d %12.4f" % (old, new, count, count * site_area))
    share = 100.0 * changed_sites / total_sites if total_sites else 0.0
    line("  %-17s %10d %12.4f  (%.4f%% of the sites)" % ("total", changed_sites, changed_sites * site_area, share))
    under_logic = sum(count for (old, new), count in transitions.items() if old == "logic")
    line("  %d of the changed sites were under logic cells of the start" % under_logic)

    # Cells on other nets
    line()
    line("Cells whose pins are on other nets (spares named by prefix %s)" % arguments.spare_prefix)
    moved_pins = pin_changes(start, final)
    per_kind = defaultdict(Counter)
    for instance, pins in moved_pins.items():
        kind = "spare" if instance.startswith(arguments.spare_prefix) else "other"
        master = final.components[instance][0] if instance in final.components else "?"
        per_kind[kind][master] += 1
    if moved_pins:
        line("  %-6s %-28s %8s" % ("kind", "master", "cells"))
        for kind in ("spare", "other"):
            for master in sorted(per_kind[kind]):
                line("  %-6s %-28s %8d" % (kind, master, per_kind[kind][master]))
        line("  %d spares used, %d other cells with a pin on another net" % (
            sum(per_kind["spare"].values()), sum(per_kind["other"].values())))
        for instance in sorted(moved_pins):
            line("  %-40s %s" % (instance, " ".join(sorted(moved_pins[instance]))))
    else:
        line("  none")

    if not arguments.names:
        return
    line()
    line("Names")
    for master, name, cell in sorted(cells["added"]):
        line("  cell added    %-28s %s at %s" % (master, name, place(cell, units)))
    for master, name, cell in sorted(cells["removed"]):
        line("  cell removed  %-28s %s at %s" % (master, name, place(cell, units)))
    for master, name, old in sorted(cells["resized"]):
        line("  cell resized  %-28s %s from %s" % (master, name, old[0]))
    for master, name, old, new in sorted(cells["moved"]):
        line("  cell moved    %-28s %s from %s to %s" % (master, name, place(old, units), place(new, units)))
    for kind in ("signal", "clock"):
        for change in ("added", "removed", "reconnected", "rerouted"):
            for name in sorted(groups[kind][change]):
                line("  %s net %-12s %s" % (kind, change, name))


def pin_changes(start, final):
    """Pins of each cell present in both layouts whose net differs."""
    def pin_nets(layout):
        nets = {}
        for name, net in layout.nets.items():
            for connection in net.connections:
                instance, pin = connection.split(" ", 1)
                if instance != "PIN":
                    nets[(instance, pin)] = name
        return nets
    before = pin_nets(start)
    after = pin_nets(final)
    changed = defaultdict(set)
    for key in set(before) | set(after):
        instance, pin = key
        if instance in start.components and instance in final.components and before.get(key) != after.get(key):
            changed[instance].add(pin)
    return changed


def place(cell, units):
    if cell[2] is None:
        return "unplaced"
    return "(%.3f %.3f) %s" % (cell[2] / units, cell[3] / units, cell[4])


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Report what changed between two DEFs of one design.")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--fill-cells", nargs="+", default=["FILLER*", "DECAP*"], help="fill masters (patterns)")
    parser.add_argument("--tap-cells", nargs="+", default=["TAPCELL*"], help="tap masters (patterns)")
    parser.add_argument("--clock-pins", nargs="+", default=["CLK"], help="pins that make a net a clock net")
    parser.add_argument("--names", action="store_true", help="list the changed cells and nets by name")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--out", help="report file (default: standard output)")
    arguments = parser.parse_args()

    began = time.monotonic()
    try:
        library = read_lef(arguments.lef)
        start = DefReader(arguments.start, library).read()
        final = DefReader(arguments.final, library, start).read()
        check_pair(start, final)
        classes = Classes(arguments.fill_cells, arguments.tap_cells)
        report = io.StringIO()
        write_report(report, start, final, library, classes, arguments, began)
        if arguments.out:
            with open(arguments.out, "w") as out:
                out.write(report.getvalue())
        else:
            sys.stdout.write(report.getvalue())
    except DefError as error:
        sys.exit("layout_changes: %s" % error)
    except OSError as error:
        sys.exit("layout_changes: %s: %s" % (error.filename, error.strerror))


if __name__ == "__main__":
    main()
