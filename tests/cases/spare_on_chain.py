#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_on_chain.py  placed DEF with a chained flop named as a spare
# ---------------------------------------------------------------------------
"""Writes a copy of a placed DEF in which the first scan flop that is not a
spare takes the spare prefix, so that a spare flop stands on a chain."""

import re
import sys

source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

flop = re.search(r"^\s*- (\S+) SDF\S+ ", text[text.index("\nCOMPONENTS "):], re.M | re.S)
while flop and flop.group(1).startswith(prefix):
    flop = re.compile(r"^\s*- (\S+) SDF\S+ ", re.M).search(text, text.index("\nCOMPONENTS ") + flop.end())
if flop is None:
    sys.exit("no scan flop in %s" % source)
name = flop.group(1)
spare = prefix + "on_chain"
text = re.sub(r"(?<=[ (])%s(?= )" % re.escape(name), spare, text)
with open(target, "w") as handle:
    handle.write(text)
print("%s renamed %s" % (name, spare))
