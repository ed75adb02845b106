#!/usr/bin/env python3
"""Hold the share of SLVT cells in a placed design to its limit."""
import argparse
import re
import sys

from check_floorplan import sections, statements

VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count_cells(path, macros):
    text = open(path).read()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    items = statements(sections(text, "COMPONENTS"))
    problems = []
    if not header or int(header.group(1)) != len(items):
        problems.append(f"COMPONENTS lists {len(items)} of {header.group(1) if header else 'no'} components")
    counts = {vt: 0 for vt in VT_OF_SUFFIX.values()}
    left_out = 0
    for item in items:
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            problems.append(f"unreadable component '{item[:60]}'")
            continue
        name, master = fields[1], fields[2]
        if master in macros:
            continue
        if LEFT_OUT.match(master):
            left_out += 1
            continue
        suffix = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
        if not suffix:
            problems.append(f"{name} is a {master}, which has no ASAP7 Vt suffix")
        elif not re.search(r"\+\s+(PLACED|FIXED)\s", item):
            problems.append(f"{name} is not placed")
        else:
            counts[VT_OF_SUFFIX[suffix.group(1)]] += 1
    return counts, left_out, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit-pct", type=float, default=35.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    counts, left_out, problems = count_cells(args.def_path, set(args.macros))
    total = sum(counts.values())
    lines = [f"placed DEF {args.def_path}",
             f"standard cells {total} ({left_out} fill, decap and tap cells left out)"]
    for vt, count in counts.items():
        lines.append(f"{vt:5} {count:7d} {100 * count / max(total, 1):6.2f}%")
    share = 100 * counts["SLVT"] / max(total, 1)
    verdict = "within" if share <= args.limit_pct else "over"
    lines.append(f"SLVT share {share:.2f}% of cells, {verdict} the limit of {args.limit_pct:g}%")
    lines += [f"unparsed: {problem}" for problem in problems[:10]]
    if len(problems) > 10:
        lines.append(f"unparsed: {len(problems) - 10} more")
    passed = total > 0 and not problems and share <= args.limit_pct
    lines.append("PASS" if passed else "FAIL")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
