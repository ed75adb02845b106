#!/usr/bin/env python3
"""Count the cells of a placed or routed design that the kit update bans."""
import argparse
import re
import sys
from collections import Counter

from check_floorplan import sections, statements

LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_banned(path):
    names = [line.strip() for line in open(path) if line.strip()]
    odd = [name for name in names if not re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL|SRAM)", name)]
    return set(names), odd


def count_masters(path, macros):
    text = open(path).read()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    items = statements(sections(text, "COMPONENTS"))
    problems = []
    if not header or int(header.group(1)) != len(items):
        problems.append(f"COMPONENTS lists {len(items)} of {header.group(1) if header else 'no'} components")
    masters = Counter()
    for item in items:
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            problems.append(f"unreadable component '{item[:60]}'")
        elif fields[2] not in macros:
            masters[fields[2]] += 1
    return masters, problems


def count_census(path):
    masters = Counter()
    problems = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            problems.append(f"unreadable census line {number} '{line.strip()[:60]}'")
        elif fields[1] != "BLOCK":
            masters[fields[0]] += int(fields[2])
    if not masters:
        problems.append(f"{path} lists no standard cell")
    return masters, problems


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--census", help="master census of a database from flow/whatif_rc.tcl")
    parser.add_argument("--banned", required=True, help="banned_cells.txt from flow/kit_update.py")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--change-limit-pct", type=float, default=5.0)
    parser.add_argument("--none-allowed", action="store_true", help="fail on any banned cell, as after the ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    banned, odd = read_banned(args.banned)
    if args.census:
        masters, problems = count_census(args.census)
    else:
        masters, problems = count_masters(args.def_path, set(args.macros))
    problems += [f"{name} in {args.banned} is not an ASAP7 cell name" for name in odd]
    if not banned:
        problems.append(f"{args.banned} is empty")
    cells = sum(count for master, count in masters.items() if not LEFT_OUT.match(master))
    used = {master: count for master, count in masters.items() if master in banned}
    total = sum(used.values())
    share = 100 * total / max(cells, 1)

    source = f"census {args.census}" if args.census else f"DEF {args.def_path}"
    lines = [source, f"banned list {args.banned} ({len(banned)} masters)", ""]
    lines += [f"{count:7d}  {master}" for master, count in sorted(used.items(), key=lambda item: (-item[1], item[0]))]
    lines += ["", f"banned cells {total} in {len(used)} masters, {share:.2f}% of {cells} standard cells"]
    lines += [f"unparsed: {problem}" for problem in problems[:10]]

    # Every banned cell is one changed instance at least, so the swap alone must fit the ECO's change budget.
    passed = not problems and cells > 0 and share <= args.change_limit_pct
    lines.append(f"swap fits the {args.change_limit_pct:g}% change limit: {'yes' if share <= args.change_limit_pct else 'no'}")
    if args.none_allowed:
        passed = passed and total == 0
        lines.append(f"banned cells left: {total}, none allowed")
    lines.append("PASS" if passed else "FAIL")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
