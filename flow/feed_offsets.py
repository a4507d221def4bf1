#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# feed_offsets.py  sign-off configuration with the feed grid moved
# ---------------------------------------------------------------------------
"""Write a copy of the sign-off configuration whose feed points are the
chip's feed grid moved by (dx, dy), each on the nearest M9 strap of its
net, for the drop analysis of the layout in the given DEF. At (0, 0) the
points are those of signoff/dlrx.toml. CONFIG names another configuration
to copy, such as an ECO's.

usage: feed_offsets.py DEF DX DY OUT.toml [CONFIG]"""
import re
import sys

# The chip's feed grid: a VDD bump every 40 um each way, and a VSS bump
# 10 um east of each.
FEED_PITCH = 40.0
FEED_ORIGIN = {"VDD": (16.08, 13.19), "VSS": (26.08, 13.19)}


def m9_straps(def_path):
    """M9 stripes of VDD and VSS: centre x, y from, y to (um)."""
    straps = {"VDD": [], "VSS": []}
    net = None
    units = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                stripe = re.search(r"\bM9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if stripe and net in straps:
                    x1, y1, x2, y2 = (int(v) / units for v in stripe.groups()[1:])
                    if x1 != x2:
                        raise SystemExit(f"{def_path}: M9 stripe of {net} is not vertical: {line.strip()}")
                    straps[net].append((x1, min(y1, y2), max(y1, y2)))
    for name, found in straps.items():
        if not found:
            raise SystemExit(f"{def_path}: no M9 stripes of {name}")
    return straps


def lattice(origin, dx, dy, width, height):
    """Every point of the feed lattice, moved by (dx, dy), inside the die."""
    x0, y0 = origin
    x0 = (x0 + dx) % FEED_PITCH
    y0 = (y0 + dy) % FEED_PITCH
    columns = [x0 + FEED_PITCH * i for i in range(int(width / FEED_PITCH) + 2) if x0 + FEED_PITCH * i <= width]
    rows = [y0 + FEED_PITCH * j for j in range(int(height / FEED_PITCH) + 2) if y0 + FEED_PITCH * j <= height]
    return [(x, y) for y in rows for x in columns]


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    def_path, dx, dy, out_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    config = open(sys.argv[5] if len(sys.argv) == 6 else "signoff/dlrx.toml").read()
    die = None
    for line in open(def_path):
        found = re.match(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
        if found:
            die = [int(v) / 1000.0 for v in found.groups()]
            break
    if die is None:
        raise SystemExit(f"{def_path}: no DIEAREA")
    straps = m9_straps(def_path)
    lines = []
    for name in ("VDD", "VSS"):
        placed = []
        for x, y in lattice(FEED_ORIGIN[name], dx, dy, *die):
            # Of two straps equally near, the western one
            centre, low, high = min(straps[name], key=lambda strap: (round(abs(strap[0] - x), 3), strap[0]))
            # A feed point is a 1.6 um square, so it keeps 0.8 um inside the strap.
            if low + 0.8 <= y <= high - 0.8:
                placed.append(f'["M9", {centre:.3f}, {y:.3f}]')
        if not placed:
            raise SystemExit(f"no feed point of {name} lands on the layout")
        lines.append(f"sources.{name} = [" + ", ".join(placed) + "]")
        print(f"{name}: {len(placed)} feed points")
    config = re.sub(r"^sources\.VDD\s*=\s*\[.*?\]\s*$", lines[0], config, count=1, flags=re.S | re.M)
    config = re.sub(r"^sources\.VSS\s*=\s*\[.*?\]\s*$", lines[1], config, count=1, flags=re.S | re.M)
    config = re.sub(r'^def\s*=\s*".*?"', f'def = "{def_path}"', config, count=1, flags=re.M)
    open(out_path, "w").write(config)


if __name__ == "__main__":
    main()
