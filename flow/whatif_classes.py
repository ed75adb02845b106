#!/usr/bin/env python3
"""Sort the what-if's failing endpoints into path classes before and after the kit update."""
import argparse
import sys
from collections import defaultdict

from banned_count import LEFT_OUT, count_census, read_banned

CLASSES = ("SRAM read", "bitmap scan", "port", "other")
MEASURED = CLASSES[:3]
RUNS = (("SS", "setup"), ("SS", "hold"), ("FF", "hold"))
LABELS = ("platform", "updated")


class TableError(Exception):
    pass


def path_class(flags):
    if "sram_read" in flags:
        return "SRAM read"
    if "scan_start" in flags or "scan_end" in flags:
        return "bitmap scan"
    if "input_port" in flags or "output_port" in flags:
        return "port"
    return "other"


def read_tables(paths):
    checks = {}
    worst = {}
    endpoints = defaultdict(dict)
    masters = {}
    for path in paths:
        for number, line in enumerate(open(path), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            try:
                if fields[0] == "check" and len(fields) == 8:
                    key = tuple(fields[1:4])
                    if key in checks:
                        raise TableError(f"{where} repeats {' '.join(key)}")
                    checks[key] = {"wns": float(fields[4]), "tns": float(fields[5]),
                                   "failing": int(fields[6]), "endpoints": int(fields[7])}
                elif fields[0] == "path" and len(fields) == 9:
                    key = tuple(fields[1:4])
                    slack = float(fields[4])
                    flags = set() if fields[5] == "-" else set(fields[5].split(","))
                    if not flags <= {"sram_read", "scan_start", "scan_end", "input_port", "output_port"}:
                        raise TableError(f"{where} has unknown flags {fields[5]}")
                    # The table prints slacks to 0.01 ps, so a path that fails by
                    # less than 0.005 ps reads -0.00: the sign decides.
                    if slack > 0 or not fields[4].startswith("-"):
                        raise TableError(f"{where} lists a path with slack {fields[4]}")
                    seen = endpoints[key].get(fields[7])
                    # An endpoint in two path groups is listed twice, and its worst path counts.
                    if seen is None or slack < seen["slack"]:
                        endpoints[key][fields[7]] = {"slack": slack, "flags": flags, "start": fields[6],
                                                     "cells": fields[8].split()}
                elif fields[0] == "worst" and len(fields) == 6 and fields[4] in MEASURED:
                    worst[tuple(fields[1:5])] = float(fields[5])
                elif fields[0] == "cell" and len(fields) == 3:
                    masters[fields[1]] = fields[2]
                else:
                    raise TableError(f"{where} is not understood: {line.strip()[:80]}")
            except ValueError:
                raise TableError(f"{where} has a field that is not a number: {line.strip()[:80]}")
    return checks, worst, endpoints, masters


def verify(checks, worst, endpoints, masters):
    for label in LABELS:
        for corner, check in RUNS:
            key = (label, corner, check)
            if key not in checks:
                raise TableError(f"no {check} figures at {corner} for the {label} RC")
            for name in MEASURED:
                if key + (name,) not in worst:
                    raise TableError(f"no worst {check} slack of the {name} class at {corner} for the {label} RC")
            listed = endpoints.get(key, {})
            if len(listed) != checks[key]["failing"]:
                raise TableError(f"{' '.join(key)}: the table lists {len(listed)} failing endpoints, "
                                 f"the timer counts {checks[key]['failing']}")
            total = sum(item["slack"] for item in listed.values())
            if abs(total - checks[key]["tns"]) > 0.01 * len(listed) + 0.5:
                raise TableError(f"{' '.join(key)}: the listed slacks sum to {total:.1f} ps, "
                                 f"the timer's TNS is {checks[key]['tns']:.1f} ps")
    for key in endpoints:
        if key not in checks:
            raise TableError(f"paths of {' '.join(key)} without its figures")
    for listed in endpoints.values():
        for item in listed.values():
            for cell in item["cells"]:
                if cell not in masters:
                    raise TableError(f"{cell} is on a path but has no master in the tables")


def by_class(listed):
    classes = {name: {"failing": 0, "wns": 0.0, "tns": 0.0, "cells": set()} for name in CLASSES}
    for item in listed.values():
        entry = classes[path_class(item["flags"])]
        entry["failing"] += 1
        entry["wns"] = min(entry["wns"], item["slack"])
        entry["tns"] += item["slack"]
        entry["cells"].update(item["cells"])
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", nargs="+", required=True, help="path tables from flow/whatif_rc.tcl")
    parser.add_argument("--banned", required=True, help="banned_cells.txt from flow/kit_update.py")
    parser.add_argument("--census", required=True, help="master census from flow/whatif_rc.tcl")
    parser.add_argument("--change-limit-pct", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        checks, worst, endpoints, masters = read_tables(args.tables)
        verify(checks, worst, endpoints, masters)
    except (TableError, OSError) as error:
        sys.exit(f"what-if classes: {error}")
    banned, odd = read_banned(args.banned)
    census, problems = count_census(args.census)
    if odd or problems or not banned:
        sys.exit(f"what-if classes: cannot use {args.banned} or {args.census}: {(odd + problems)[:3]}")
    standard_cells = sum(count for master, count in census.items() if not LEFT_OUT.match(master))
    banned_in_design = sum(count for master, count in census.items() if master in banned)
    budget = int(standard_cells * args.change_limit_pct / 100)

    lines = ["Kit update what-if by path class, written by flow/whatif_classes.py", ""]
    lines += [f"table {path}" for path in args.tables]
    lines += ["", f"{'corner':6} {'check':5} {'rc':8} {'wns_ps':>8} {'tns_ps':>10} {'failing':>7} {'endpoints':>9}"]
    for corner, check in RUNS:
        for label in LABELS:
            figures = checks[(label, corner, check)]
            lines.append(f"{corner:6} {check:5} {label:8} {figures['wns']:8.1f} {figures['tns']:10.1f} "
                         f"{figures['failing']:7d} {figures['endpoints']:9d}")

    lines += ["", "Worst slack by class, failing or not", "",
              f"{'corner':6} {'check':5} {'class':11} {'platform':>8} {'updated':>8}"]
    for corner, check in RUNS:
        for name in MEASURED:
            lines.append(f"{corner:6} {check:5} {name:11} {worst[('platform', corner, check, name)]:8.1f} "
                         f"{worst[('updated', corner, check, name)]:8.1f}")

    lines += ["", "Failing endpoints by class (worst path of each endpoint; cells are the distinct standard cells "
              "on those paths, launching and capturing registers included)", "",
              f"{'corner':6} {'check':5} {'class':11} {'rc':8} {'failing':>7} {'wns_ps':>8} {'tns_ps':>10} "
              f"{'cells':>6} {'banned':>6}"]
    after_cells = set()
    overlaps = defaultdict(int)
    for corner, check in RUNS:
        for label in LABELS:
            listed = endpoints.get((label, corner, check), {})
            for item in listed.values():
                kinds = {"SRAM read" if "sram_read" in item["flags"] else None,
                         "bitmap scan" if item["flags"] & {"scan_start", "scan_end"} else None,
                         "port" if item["flags"] & {"input_port", "output_port"} else None} - {None}
                if len(kinds) > 1:
                    overlaps[(label, corner, check, " and ".join(sorted(kinds)))] += 1
            if label == "updated":
                for item in listed.values():
                    after_cells.update(item["cells"])
        for name in CLASSES:
            for label in LABELS:
                entry = by_class(endpoints.get((label, corner, check), {}))[name]
                banned_on_paths = sum(1 for cell in entry["cells"] if masters[cell] in banned)
                wns = f"{entry['wns']:8.1f}" if entry["failing"] else f"{'-':>8}"
                lines.append(f"{corner:6} {check:5} {name:11} {label:8} {entry['failing']:7d} {wns} "
                             f"{entry['tns']:10.1f} {len(entry['cells']):6d} {banned_on_paths:6d}")
    lines.append("")
    if overlaps:
        lines.append("Endpoints whose path fits more than one class, counted in the first of them:")
        lines += [f"  {corner} {check} {label}: {count} {kinds}"
                  for (label, corner, check, kinds), count in sorted(overlaps.items())]
    else:
        lines.append("No failing path fits more than one class.")

    banned_after = sum(1 for cell in after_cells if masters[cell] in banned)
    lines += ["",
              f"standard cells in the database: {standard_cells}",
              f"banned cells in the database: {banned_in_design}",
              f"distinct cells on the failing paths with the updated RC (SS setup, SS and FF hold): {len(after_cells)}, "
              f"{banned_after} of them banned",
              f"{args.change_limit_pct:g}% change limit: {budget} instances; banned cells and cells on failing paths "
              f"together: {banned_in_design + len(after_cells) - banned_after} "
              f"({100 * (banned_in_design + len(after_cells) - banned_after) / max(standard_cells, 1):.2f}%)"]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
