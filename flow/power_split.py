#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_split.py  sign-off power of a layout by instance class
# ---------------------------------------------------------------------------
import argparse
import json
import math
import sys
import tomllib
from collections import Counter

from instance_classes import CLASSES, FILL, MACROS, classify, clock_tree_drivers, read_def, read_lef, read_liberty

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]

# The sign-off prints its total to 0.01 mW.
TOLERANCE_MW = 0.005

# The power engine adds the parts of an instance in single precision.
ROW_TOLERANCE = 1e-5


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields instead of {len(COLUMNS)}: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: power that is not a number: {line.strip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise ValueError(f"{path}:{number}: power that is not finite: {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                raise ValueError(f"{path}:{number}: total is not the sum of its parts: {line.strip()!r}")
            if fields[0] in rows:
                raise ValueError(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise ValueError(f"{path} lists no instances")
    return rows


def read_added_macro_power(path):
    """power.macro_mw of a sign-off configuration and of the files it includes"""
    added = {}
    sources = []
    pending = [path]
    while pending:
        name = pending.pop()
        if "$" in name:
            raise ValueError(f"{path}: cannot resolve the include {name}")
        with open(name, "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        if "macro_mw" in config.get("power", {}):
            added.update(config["power"]["macro_mw"])
            sources.append(name)
    return added, sources


def report_figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path} has no figure {name}")
    return float(value)


def names_of(names, limit=5):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description="Splits the sign-off power of a layout by instance class.")
    parser.add_argument("--table", required=True, help="instances.tsv of the sign-off's power run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="one timing view of every standard cell")
    parser.add_argument("--hold-cells", nargs="*", default=[], help="delay cells of the hold repair")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells and their ties")
    args = parser.parse_args()

    rows = read_table(args.table)
    with open(args.report) as handle:
        report = json.load(handle)
    figures = {name: report_figure(report, args.report, name)
               for name in ("power_mw", "internal_power_mw", "switching_power_mw",
                            "leakage_power_mw", "macro_power_mw")}
    added_mw, added_sources = read_added_macro_power(args.config)

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    for path in args.lib:
        read_liberty(path, masters)
    components, unplaced, clock_pins = read_def(args.def_file)
    if not components:
        raise ValueError(f"{args.def_file} has no placed components")

    # -----------------------------------------------------------------------
    # Match the table to the layout
    # -----------------------------------------------------------------------
    # The power run writes instance names without the DEF's escapes
    # (u_crc.prev_q[0] for u_crc.prev_q\[0\]), so the escapes are dropped
    # before the names are compared.
    placed = {}
    for name in components:
        plain = name.replace("\\", "")
        if plain in placed:
            raise ValueError(f"{args.def_file}: {name} and {placed[plain]} differ only in escapes")
        placed[plain] = name

    not_placed = rows.keys() - placed.keys()
    if not_placed:
        extra = f", which leaves {unplaced} components unplaced," if unplaced else ""
        raise ValueError(f"instances of {args.table} not placed in {args.def_file}{extra} "
                         f"({len(not_placed)}): {names_of(not_placed)}")
    not_listed = placed.keys() - rows.keys()
    if not_listed:
        raise ValueError(f"instances placed in {args.def_file} but missing from {args.table} "
                         f"({len(not_listed)}): {names_of(not_listed)}")
    for plain, name in placed.items():
        if rows[plain][0] != components[name]:
            raise ValueError(f"{plain} is a {rows[plain][0]} in {args.table} and a {components[name]} in {args.def_file}")

    # -----------------------------------------------------------------------
    # Power by class
    # -----------------------------------------------------------------------
    clock_drivers = clock_tree_drivers(masters, components, clock_pins)

    hold_cells = set(args.hold_cells)
    counts = Counter()
    power = {name: [0.0] * len(PARTS) for name in CLASSES + [FILL]}
    macro_cells = Counter()
    for plain, name in placed.items():
        master_name = components[name]
        if master_name not in masters:
            raise ValueError(f"{name}: {master_name} is in none of the LEF files")
        found = classify(name, masters[master_name], clock_drivers, hold_cells, args.spare_prefix)
        counts[found] += 1
        for index, value in enumerate(rows[plain][1]):
            power[found][index] += 1e3 * value
        if found == MACROS:
            macro_cells[master_name] += 1

    cell_classes = [name for name in CLASSES if name != MACROS] + [FILL]
    cells = [sum(power[name][index] for name in cell_classes) for index in range(len(PARTS))]
    table = [cells[index] + power[MACROS][index] for index in range(len(PARTS))]
    cell_count = sum(counts[name] for name in cell_classes)
    added = {cell: macro_cells[cell] * float(mw) for cell, mw in added_mw.items()}
    added_total = sum(added.values())

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------
    rule = "-" * 90
    header = f"{'class':<30} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}"
    units = f"{'':<30} {'':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'':>7}"

    def line(label, count, values, share=""):
        parts = " ".join(f"{value:>9.3f}" for value in values)
        return f"{label:<30} {count:>9} {parts} {share:>7}".rstrip()

    print(f"Power of {args.table}")
    print(f"by class of the placed instances of {args.def_file}")
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            print(f"Sign-off power run: {item.get('text', '')}")
    print(rule)
    print(header)
    print(units.rstrip())
    print(rule)
    for name in cell_classes:
        share = f"{100.0 * power[name][3] / cells[3]:.1f}%" if cells[3] else ""
        print(line(name, counts[name], power[name], share))
    print(rule)
    print(line("standard cells", cell_count, cells, "100.0%"))
    print(line("macros (Liberty view)", counts[MACROS], power[MACROS]))
    print(line("all instances of the table", cell_count + counts[MACROS], table))
    print(rule)

    print()
    print("The sign-off adds the macro power of the specification (power.macro_mw")
    print(f"of {', '.join(added_sources) or args.config}) to each macro's own Liberty view.")
    print(rule)
    print(f"{'all instances of the table':<50} {table[3]:>9.3f} mW")
    for cell in sorted(added):
        label = f"  {cell}: {macro_cells[cell]} x {float(added_mw[cell]):.3f} mW"
        print(f"{label:<50} {added[cell]:>9.3f} mW")
    print(f"{'specification macro power':<50} {added_total:>9.3f} mW")
    print(f"{'table plus specification macro power':<50} {table[3] + added_total:>9.3f} mW")
    print(f"{'sign-off total (report.json power_mw)':<50} {figures['power_mw']:>9.3f} mW")
    print(rule)

    print()
    print(f"Sums of the table against {args.report}")
    print(rule)
    print(f"{'figure':<30} {'table':>10} {'report':>10} {'difference':>11}")
    print(f"{'':<30} {'mW':>10} {'mW':>10} {'mW':>11}")
    print(rule)
    checks = [("internal_power_mw", table[0]),
              ("switching_power_mw", table[1]),
              ("leakage_power_mw", table[2]),
              ("macro_power_mw", power[MACROS][3] + added_total),
              ("power_mw", table[3] + added_total)]
    misses = []
    for name, value in checks:
        difference = value - figures[name]
        verdict = "ok" if abs(difference) <= TOLERANCE_MW else "MISS"
        if verdict == "MISS":
            misses.append(name)
        print(f"{name:<30} {value:>10.3f} {figures[name]:>10.3f} {round(difference, 4) + 0.0:>+11.4f}  {verdict}")
    print(rule)
    print("internal, switching and leakage exclude the specification macro power,")
    print("and macro_power_mw and power_mw include it.")
    if misses:
        raise ValueError(f"the table does not add up to {args.report} within {TOLERANCE_MW} mW: {', '.join(misses)}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"power_split: {error}", file=sys.stderr)
        sys.exit(1)
