#!/usr/bin/env python3
"""Group a worst-path list by start and end register, worst slack first."""
import re
import sys


def base(name):
    name = re.sub(r"/[A-Z]+$", "", name)
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "[*]", name)


groups = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*(-?[\d.]+)\s+depth\s+(\d+)\s+\S+ -> \S+\s+(\S+) -> (\S+)", line)
    if not match:
        continue
    slack, depth, start, end = float(match.group(1)), int(match.group(2)), match.group(3), match.group(4)
    if slack >= 0:
        continue
    key = (base(start), base(end))
    worst = groups.get(key)
    if worst is None:
        groups[key] = [slack, depth, 1]
    else:
        worst[2] += 1
        if slack < worst[0]:
            worst[0], worst[1] = slack, depth
limit = int(sys.argv[2]) if len(sys.argv) > 2 else 25
print(f"{'slack ps':>9} {'depth':>5} {'endpoints':>9}  start -> end")
for (start, end), (slack, depth, count) in sorted(groups.items(), key=lambda item: item[1][0])[:limit]:
    print(f"{slack:9.1f} {depth:5d} {count:9d}  {start} -> {end}")
