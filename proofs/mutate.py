#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py  copy of an RTL module with one planted change
# ---------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--module", required=True, help="name of the mutated copy")
parser.add_argument("--find", required=True, help="text that occurs exactly once")
parser.add_argument("--replace", required=True)
args = parser.parse_args()

text = open(args.source).read()

# The change must land on exactly one place, or the proof is about other RTL
count = text.count(args.find)
if count != 1:
    sys.exit(f"mutate.py: '{args.find}' occurs {count} times in {args.source}, expected once")
text = text.replace(args.find, args.replace)

text, renamed = re.subn(r"^module\s+\w+", f"module {args.module}", text, count=1, flags=re.M)
if renamed != 1:
    sys.exit(f"mutate.py: no module header in {args.source}")

open(args.output, "w").write(text)
