#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_coupling.py  pass-through runs with switching neighbours on both sides
# ---------------------------------------------------------------------------
# A pass-through run crosses the macro column from its driver by the south
# stage to a D pin of the north stage. Its slew at that pin follows the
# coupling to the runs on the next tracks, which switch in the same cycles.
# For each run, this finds the length over which both neighbouring tracks of
# its own layer carry another net's wire, on the vertical layers that the
# runs take, and lists the runs over the limit for the ECO stage, which
# routes them again with twice the spacing.
import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"\b(M\d+) (?:(?:TAPER|MASK \d+|STYLE \d+) )*\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
SINK = re.compile(r"\( (u_passthru\.stage_north\\\[(\d+)\\\]\S*) D \)")


def read_def(path, layers):
    units = None
    pitches = {}
    segments = defaultdict(list)  # (layer, x) -> [(y_low, y_high, net)]
    runs = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "TRACKS" and words[1] == "X" and words[8] in layers:
                pitches[words[8]] = int(words[6])
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "SPECIALNETS":
                section = "special"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            if section != "nets":
                continue
            if words[0] == "-":
                net = words[1]
                sink = SINK.search(line)
                if sink and net.startswith("u_passthru."):
                    runs[net] = int(sink.group(2))
            for match in SEGMENT.finditer(line):
                layer = match.group(1)
                if layer not in layers:
                    continue
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                if x1 == x2 and y1 != y2:
                    segments[(layer, x1)].append((min(y1, y2), max(y1, y2), net))
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    missing = [layer for layer in layers if layer not in pitches]
    if missing:
        raise ValueError(f"{path} has no vertical TRACKS for {', '.join(missing)}")
    return units, pitches, segments, runs


def overlaps(entries, low, high, own):
    return [(max(a, low), min(b, high)) for a, b, name in entries if name != own and min(b, high) > max(a, low)]


def both_sides(left, right):
    return sum(max(0, min(b, d) - max(a, c)) for a, b in left for c, d in right)


def main():
    parser = argparse.ArgumentParser(description="Lists pass-through runs coupled on both sides over a length.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--layers", default="M5,M7", help="vertical layers of the runs")
    parser.add_argument("--limit", type=float, required=True, help="both-side coupled length in um above which a run is listed")
    parser.add_argument("--out", required=True, help="list of the runs over the limit, one net a line")
    args = parser.parse_args()

    layers = args.layers.split(",")
    units, pitches, segments, runs = read_def(args.def_file, layers)
    if not runs:
        raise ValueError(f"{args.def_file} has no net that ends on a D pin of u_passthru.stage_north")

    coupled = defaultdict(float)
    for (layer, x), entries in segments.items():
        pitch = pitches[layer]
        for low, high, net in entries:
            if net not in runs:
                continue
            left = overlaps(segments.get((layer, x - pitch), []), low, high, net)
            right = overlaps(segments.get((layer, x + pitch), []), low, high, net)
            coupled[net] += both_sides(left, right) / units

    ranked = sorted(runs, key=lambda net: (-coupled[net], runs[net]))
    listed = [net for net in ranked if coupled[net] > args.limit]
    print(f"{len(runs)} pass-through runs in {args.def_file}; {len(listed)} coupled on both sides over {args.limit:g} um")
    print(f"{'run':>5}  {'both sides um':>13}  net")
    for net in ranked[:10]:
        mark = "  listed" if net in listed else ""
        print(f"{runs[net]:5d}  {coupled[net]:13.1f}  {net}{mark}")
    with open(args.out, "w") as handle:
        for net in listed:
            handle.write(net + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
