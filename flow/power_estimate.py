#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_estimate.py  estimated workload power by instance class
# ---------------------------------------------------------------------------
import argparse
import sys
from collections import Counter

from instance_classes import CLASSES, FILL, MACROS, classify, clock_tree_drivers, read_def, read_lef, read_liberty
from power_split import read_table


def main():
    parser = argparse.ArgumentParser(description="Sums the estimated power of a layout by instance class.")
    parser.add_argument("--table", required=True, help="instances.tsv of the power estimate")
    parser.add_argument("--scale", type=float, required=True, help="sign-off over estimate, from the calibration")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="one timing view of every standard cell")
    parser.add_argument("--hold-cells", nargs="*", default=[], help="delay cells of the hold repair")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells and their ties")
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    for path in args.lib:
        read_liberty(path, masters)
    components, unplaced, clock_pins = read_def(args.def_file)
    rows = read_table(args.table)

    # The table's names carry no DEF escapes
    placed = {name.replace("\\", ""): name for name in components}
    not_placed = sorted(rows.keys() - placed.keys())
    if not_placed:
        raise ValueError(f"{not_placed[0]} of the table is not placed in {args.def_file}")
    rows = {placed[name]: row for name, row in rows.items()}
    clock_drivers = clock_tree_drivers(masters, components, clock_pins)

    missing = sorted(name for name, master in components.items()
                     if name not in rows and master in masters and masters[master].in_liberty)
    counts = Counter()
    power = Counter()
    for name, master_name in components.items():
        if master_name not in masters:
            raise ValueError(f"{name}: {master_name} is in none of the LEF files")
        found = classify(name, masters[master_name], clock_drivers, set(args.hold_cells), args.spare_prefix)
        counts[found] += 1
        if name in rows:
            power[found] += rows[name][1][3] * 1e3

    cells = [name for name in CLASSES if name != MACROS]
    standard = sum(power[name] for name in cells) + power[FILL]
    rule = "-" * 62
    print(f"Estimated workload power of {args.def_file}")
    print(rule)
    print(f"{'class':<30} {'instances':>9} {'estimate':>10} {'scaled':>9}")
    print(f"{'':<30} {'':>9} {'mW':>10} {'mW':>9}")
    print(rule)
    for name in cells:
        print(f"{name:<30} {counts[name]:>9} {power[name]:>10.3f} {power[name] * args.scale:>9.3f}")
    print(rule)
    print(f"{'standard cells':<30} {sum(counts[name] for name in cells):>9} {standard:>10.3f} {standard * args.scale:>9.3f}")
    print(f"{'macros (Liberty view)':<30} {counts[MACROS]:>9} {power[MACROS]:>10.3f}")
    print(f"scale {args.scale:.4f} (sign-off over estimate at the calibration)")
    if missing:
        print(f"power_estimate: {len(missing)} placed instances are missing from the table, such as {missing[0]}",
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"power_estimate: {error}", file=sys.stderr)
        sys.exit(1)
