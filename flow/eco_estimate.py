#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_estimate.py  load and slew of a spare mapping's nets
# ---------------------------------------------------------------------------
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from buffer_classes import lef_sizes  # noqa: E402


class EstimateError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty: input pin capacitance and output transition tables
# ---------------------------------------------------------------------------
def read_liberty(paths, masters):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in masters:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cells[name] = parse_cell(name, body)
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise EstimateError(f"no Liberty view of {' '.join(missing)}")
    return cells


def parse_cell(name, body):
    pins = {}
    tables = []
    for match in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
        pin = match.group(1)
        end = body.find("\n    pin (", match.end())
        text = body[match.end():end if end > 0 else len(body)]
        direction = re.search(r"direction : (\w+);", text)
        if direction and direction.group(1) == "input":
            capacitance = re.search(r"\n\s*capacitance : ([\d.]+);", text)
            if not capacitance:
                raise EstimateError(f"{name}/{pin} has no capacitance")
            pins[pin] = float(capacitance.group(1))
        for table in re.finditer(r"(rise|fall)_transition \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*"
                                 r"index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);", text):
            slews = [float(value) for value in table.group(2).split(",")]
            loads = [float(value) for value in table.group(3).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", table.group(4))]
            tables.append((slews, loads, rows))
    return {"inputs": pins, "tables": tables}


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    t = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - s) * (1 - t) * rows[i][j] + s * (1 - t) * rows[i + 1][j] +
            (1 - s) * t * rows[i][j + 1] + s * t * rows[i + 1][j + 1])


# ---------------------------------------------------------------------------
# DEF: places and connections of the start layout
# ---------------------------------------------------------------------------
def read_def(path):
    places = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            parts = text.split()
            if parts[0] != "-":
                continue
            name = parts[1].replace("\\", "")
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if place:
                    places[name] = (parts[2], int(place.group(1)), int(place.group(2)))
            else:
                head = text.split("+", 1)[0]
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not places or not nets:
        raise EstimateError(f"{path}: no components or no nets")
    return places, nets


# ---------------------------------------------------------------------------
# Nets after the mapping
# ---------------------------------------------------------------------------
def read_map(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["edit", "instance", "pin", "net", "was"]:
        raise EstimateError(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("join", "drive", "keep", "move"):
            raise EstimateError(f"{path}: cannot read '{line}'")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="SS Liberty files")
    parser.add_argument("--wire-cap", type=float, required=True, help="signal wire capacitance, fF/um")
    parser.add_argument("--detour", type=float, default=1.3, help="routed length over the half perimeter")
    parser.add_argument("--input-slew", type=float, default=60.0, help="transition at the driver's inputs, ps")
    parser.add_argument("--limit", type=float, required=True, help="data transition target, ps")
    parser.add_argument("--clock-limit", type=float, required=True, help="clock transition target, ps")
    parser.add_argument("--clock-nets", nargs="*", default=[], help="nets judged against the clock target")
    args = parser.parse_args()

    try:
        rows = read_map(args.map)
        places, nets = read_def(args.def_file)
        dbu = 1000
        sizes = lef_sizes(args.lef, dbu)

        # Connections after the edits
        after = defaultdict(list)
        for name, pins in nets.items():
            after[name] = list(pins)
        gained = set()
        for edit, instance, pin, net, was in rows:
            if edit == "keep":
                continue
            if was != "-":
                if (instance, pin) not in after[was]:
                    raise EstimateError(f"{instance}/{pin} is not on {was} in the start layout")
                after[was].remove((instance, pin))
            after[net].append((instance, pin))
            if not net.startswith("eco2_") and edit != "drive":
                gained.add(net)
        new = sorted({row[3] for row in rows if row[3].startswith("eco2_")})

        masters = {places[instance][0] for name in new + sorted(gained) for instance, _ in after[name]}
        cells = read_liberty(args.lib, masters)
    except (EstimateError, OSError) as error:
        print(f"eco_estimate: {error}", file=sys.stderr)
        return 1

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes[master]
        return (x + width / 2) / dbu, (y + height / 2) / dbu

    print(f"Estimated load and slew at SS: wire {args.wire_cap:g} fF/um over {args.detour:g} times the half "
          f"perimeter, {args.input_slew:g} ps at the driver's inputs")
    print()
    print(f"{'net':<28} {'kind':<8} {'driver':<22} {'pins':>4} {'length um':>9} {'load fF':>8} "
          f"{'slew ps':>8} {'target':>6}  result")
    misses = 0
    for name in new + sorted(gained):
        pins = after[name]
        drivers = [(instance, pin) for instance, pin in pins
                   if pin not in cells[places[instance][0]]["inputs"]]
        sinks = [(instance, pin) for instance, pin in pins if (instance, pin) not in drivers]
        if len(drivers) != 1:
            print(f"eco_estimate: net {name} has {len(drivers)} drivers", file=sys.stderr)
            return 1
        points = [centre(instance) for instance, _ in pins]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) * args.detour
        load = length * args.wire_cap + sum(cells[places[instance][0]]["inputs"][pin] for instance, pin in sinks)
        driver = places[drivers[0][0]][0]
        slew = max(lookup(table, args.input_slew, load) for table in cells[driver]["tables"])
        limit = args.clock_limit if name in args.clock_nets else args.limit
        result = "met" if slew <= limit else "MISS"
        misses += result == "MISS"
        kind = "new" if name in new else "gains"
        print(f"{name:<28} {kind:<8} {driver:<22} {len(pins):>4} {length:>9.1f} {load:>8.2f} {slew:>8.1f} "
              f"{limit:>6g}  {result}")
    print()
    print(f"{len(new)} new nets and {len(gained)} nets that gain loads, {misses} over their target")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
