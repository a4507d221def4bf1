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
parser.add_argument("--find", help="text that occurs exactly once")
parser.add_argument("--replace")
parser.add_argument("--cut-from", help="line that opens the module's checks, cut up to endmodule")
args = parser.parse_args()
if (args.find is None) != (args.replace is None):
    sys.exit("mutate.py: --find and --replace go together")

text = open(args.source).read()

# The change must land on exactly one place, or the proof is about other RTL
if args.find is not None:
    count = text.count(args.find)
    if count != 1:
        sys.exit(f"mutate.py: '{args.find}' occurs {count} times in {args.source}, expected once")
    text = text.replace(args.find, args.replace)

# The formal reader takes no concurrent assertions, so a unit that holds
# some is copied without them, original and mutant alike
if args.cut_from is not None:
    start = text.find(args.cut_from)
    end = text.rfind("endmodule")
    if start < 0 or text.count(args.cut_from) != 1 or end < start:
        sys.exit(f"mutate.py: '{args.cut_from}' is not found once before endmodule in {args.source}")
    text = text[:start] + text[end:]

text, renamed = re.subn(r"^module\s+\w+", f"module {args.module}", text, count=1, flags=re.M)
if renamed != 1:
    sys.exit(f"mutate.py: no module header in {args.source}")

open(args.output, "w").write(text)
