#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list.

An ECO round that edits clock nets after reading the extraction of the
routed block keeps placement estimates on those nets: their extracted
parasitics no longer match their pins. Names are compared without escapes,
since the database and the SPEF escape different characters.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {plain(line.strip()) for line in open(args.nets) if line.strip()}
    dropped = set()
    names = {}
    section = None
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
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
                name = names.get(key, key)
                if plain(name) in wanted:
                    skipping = True
                    dropped.add(plain(name))
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    # Nets that the edits created have no extraction; every other listed
    # net must have been found.
    print(f"spef_drop_nets: {len(dropped)} of {len(wanted)} listed nets dropped from {args.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
