#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# extend_witness.py  formal trace continued with a running clock
# ---------------------------------------------------------------------------
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("trace", help="witness trace of a multiclock task")
parser.add_argument("output")
parser.add_argument("--clock", required=True, help="top-level clock input")
parser.add_argument("--steps", type=int, required=True, help="steps to add, two per clock cycle")
args = parser.parse_args()

witness = json.load(open(args.trace))
signals = witness["signals"]
steps = witness["steps"]

# A step lists its signals from the right-hand end of its bits. The first
# step also holds the initial values, which later steps leave out.
def clock_position(with_init):
    position = 0
    for signal in signals:
        if signal["path"] == ["\\" + args.clock]:
            return position
        if with_init or not signal["init_only"]:
            position += signal["width"]
    sys.exit(f"extend_witness.py: no input {args.clock} in {args.trace}")

if len(steps) < 2:
    sys.exit(f"extend_witness.py: {args.trace} has {len(steps)} steps, too few to continue")

position = clock_position(with_init=False)
last = list(steps[-1]["bits"])
index = len(last) - 1 - position

# The inputs keep their last values, and the clock turns over at every step
for _ in range(args.steps):
    last[index] = "1" if last[index] == "0" else "0"
    steps.append({"bits": "".join(last)})

json.dump(witness, open(args.output, "w"))
