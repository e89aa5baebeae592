"""Worst setup slack and failing endpoints of each unit, from an OpenSTA endpoint report."""

import re
import sys
from collections import defaultdict

worst = {}
failing = defaultdict(int)
total = 0.0
endpoints = 0
for line in open(sys.argv[1]):
    row = re.match(r"(\S+)\s+(?:\(\S+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
    if not row:
        continue
    endpoint, slack = row.group(1), float(row.group(2))
    endpoints += 1
    unit = endpoint.split("/")[0] if "/" in endpoint else "ports"
    if unit not in worst or slack < worst[unit][0]:
        worst[unit] = (slack, endpoint)
    if slack < 0:
        failing[unit] += 1
        total += slack
if endpoints == 0:
    sys.exit("slack_by_unit: no endpoint in " + sys.argv[1])
print(f"{'unit':<28} {'worst ns':>9} {'failing':>8}  endpoint")
for unit, (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0])[:25]:
    print(f"{unit:<28} {slack:>9.2f} {failing[unit]:>8}  {endpoint[:70]}")
print(f"{endpoints} endpoints, {sum(failing.values())} failing, total negative slack {total:.1f} ns")
