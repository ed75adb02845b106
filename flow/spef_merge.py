#!/usr/bin/env python3
"""Write the extraction of a routed block with some nets taken from an estimate.

The third ECO round times the nets that it changed on placement estimates
and every other net on the extraction. The timer keeps one SPEF a corner, so
the two are merged into one: the extraction without the changed nets, then
the changed nets of OpenROAD's estimate (which has no name map), in the
extraction's units. Every listed net must be in the estimate.
"""
import argparse
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "NS": 1e-9, "PS": 1e-12}


def plain(name):
    return name.replace("\\", "")


def header_units(path):
    units = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                units[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
            if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
                break
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {plain(line.strip()) for line in open(args.nets) if line.strip()}
    extracted_units = header_units(args.extracted)
    estimate_units = header_units(args.estimate)
    cap_scale = estimate_units["*C_UNIT"] / extracted_units["*C_UNIT"]
    res_scale = estimate_units["*R_UNIT"] / extracted_units["*R_UNIT"]

    dropped = set()
    names = {}
    section = None
    skipping = False
    with open(args.extracted) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        names[fields[0]] = fields[1]
                else:
                    section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if plain(names.get(key, key)) in wanted:
                    skipping = True
                    dropped.add(plain(names.get(key, key)))
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False

        added = set()
        keeping = False
        block = None
        with open(args.estimate) as estimate:
            for line in estimate:
                if line.startswith("*NAME_MAP"):
                    sys.exit(f"spef_merge: {args.estimate} has a name map, which this does not read")
                if line.startswith("*D_NET"):
                    fields = line.split()
                    keeping = plain(fields[1]) in wanted
                    if keeping:
                        added.add(plain(fields[1]))
                        line = f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:.6g}\n"
                        block = None
                if not keeping:
                    continue
                if line.startswith("*CAP"):
                    block = "cap"
                elif line.startswith("*RES"):
                    block = "res"
                elif line.startswith("*"):
                    block = None if not line.startswith("*I") and not line.startswith("*P") else block
                else:
                    fields = line.split()
                    if block == "cap" and len(fields) in (3, 4):
                        fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
                        line = " ".join(fields) + "\n"
                    elif block == "res" and len(fields) == 4:
                        fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
                        line = " ".join(fields) + "\n"
                out.write(line)
                if line.startswith("*END"):
                    keeping = False
    missing = wanted - added
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets not in {args.estimate}, such as {sorted(missing)[0]}")
    print(f"spef_merge: {len(dropped)} nets of the extraction replaced, {len(added) - len(dropped)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
