#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# feed_table.py  drop of each moved feed grid, as a table
# ---------------------------------------------------------------------------
"""Print the drop of every moved-feed sign-off run under build/signoff
(make feed-offset) of one grid trial, default the final layout.

usage: feed_table.py [TRIAL]"""
import glob
import json
import re
import sys

trial = sys.argv[1] if len(sys.argv) > 1 else "trial"
rows = []
for folder in glob.glob("build/signoff/feed-%s-dx*_dy*" % trial):
    offset = re.search(r"dx(-?[\d.]+)_dy(-?[\d.]+)$", folder)
    report = json.load(open(folder + "/report.json"))
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        found = re.match(r"drop/(\w+)$", item["name"])
        figures = re.match(r"([\d.]+) % .*?([\d.]+) mV at (\S+)", item["text"])
        if not found or not figures:
            raise SystemExit("%s: unread ir item %r" % (folder, item))
        drops[found.group(1)] = (float(figures.group(1)), float(figures.group(2)), figures.group(3), item["status"])
    if set(drops) != {"VDD", "VSS"}:
        raise SystemExit("%s: drop of %s only" % (folder, sorted(drops)))
    rows.append((float(offset.group(1)), float(offset.group(2)), drops))
if not rows:
    raise SystemExit("no moved-feed runs of %s under build/signoff" % trial)

print("shift x  shift y   VDD %    VDD mV   VSS %    VSS mV   worst place (VSS)")
for dx, dy, drops in sorted(rows):
    vdd, vss = drops["VDD"], drops["VSS"]
    print("%7.2f  %7.2f  %6.2f  %7.2f   %6.2f  %7.2f   %s%s" % (
        dx, dy, vdd[0], vdd[1], vss[0], vss[1], vss[2],
        "" if vdd[3] == vss[3] == "pass" else "  FAIL"))
worst = max((drop for _, _, drops in rows for drop in drops.values()), key=lambda drop: drop[0])
print("worst of %d alignments: %.2f%% (%.4f%%, %.2f mV at %s)" % (len(rows), worst[0], worst[0], worst[1], worst[2]))
