#!/usr/bin/env python3
"""Write the extraction of a routed block with some nets taken from an estimate.

The repair rounds time the nets that they changed on placement estimates
and every other net on the extraction. The timer keeps one SPEF a corner, so
the two are merged into one: the extraction without the changed nets, then
the changed nets of OpenROAD's estimate (which has no name map), in the
extraction's units. Every listed net must be in the estimate.

The extraction is copied as bytes between the blocks that it drops, since a
round merges it up to ten times; only the name map and the estimate's kept
blocks are read line by line.
"""
import argparse
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "NS": 1e-9, "PS": 1e-12}
D_NET = re.compile(rb"\*D_NET[ \t]+(\S+)")


def plain(name):
    return name.replace("\\", "")


def header_units(data):
    units = {}
    position = 0
    while position < len(data):
        end = line_end(data, position)
        line = data[position:end].decode()
        position = end
        fields = line.split()
        if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
            units[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
        if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
            break
    return units


def text_lines(text):
    """The lines of text, each with its newline, split at newlines only."""
    parts = text.split("\n")
    return [part + "\n" for part in parts[:-1]] + ([parts[-1]] if parts[-1] else [])


def d_nets(data):
    """The *D_NET lines of data, as matches of D_NET at the start of a line."""
    if data.startswith(b"*D_NET"):
        match = D_NET.match(data, 0)
        if match:
            yield match
    position = data.find(b"\n*D_NET")
    while position >= 0:
        match = D_NET.match(data, position + 1)
        if match:
            yield match
        position = data.find(b"\n*D_NET", position + 1)


def line_end(data, start):
    """Offset just past the line that holds offset start."""
    end = data.find(b"\n", start)
    return len(data) if end < 0 else end + 1


def block_end(data, start):
    """Offset just past the first line from start on that begins with *END."""
    position = start
    while True:
        if data.startswith(b"*END", position):
            return line_end(data, position)
        position = data.find(b"\n", position)
        if position < 0:
            return len(data)
        position += 1


def name_map(data, wanted):
    """Indices of the extraction's name map whose names are wanted."""
    names = {}
    start = data.find(b"*NAME_MAP")
    while start > 0 and data[start - 1:start] != b"\n":
        start = data.find(b"*NAME_MAP", start + 1)
    if start < 0:
        return names
    position = line_end(data, start)
    while position < len(data):
        end = line_end(data, position)
        line = data[position:end].decode()
        position = end
        if not line.startswith("*"):
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0][1:].isdigit():
            if plain(fields[1]) in wanted:
                names[fields[0]] = fields[1]
        else:
            break
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {plain(line.strip()) for line in open(args.nets) if line.strip()}
    with open(args.extracted, "rb") as source:
        extracted = source.read()
    with open(args.estimate, "rb") as source:
        estimate = source.read()
    extracted_units = header_units(extracted)
    estimate_units = header_units(estimate)
    cap_scale = estimate_units["*C_UNIT"] / extracted_units["*C_UNIT"]
    res_scale = estimate_units["*R_UNIT"] / extracted_units["*R_UNIT"]
    names = name_map(extracted, wanted)

    dropped = set()
    with open(args.out, "wb") as out:
        copied = 0
        for match in d_nets(extracted):
            if match.start() < copied:
                continue
            key = match.group(1).decode()
            name = plain(names.get(key, key))
            if name not in wanted:
                continue
            dropped.add(name)
            out.write(extracted[copied:match.start()])
            copied = block_end(extracted, match.start())
        out.write(extracted[copied:])

        if estimate.startswith(b"*NAME_MAP") or b"\n*NAME_MAP" in estimate:
            sys.exit(f"spef_merge: {args.estimate} has a name map, which this does not read")
        added = set()
        for match in d_nets(estimate):
            name = plain(match.group(1).decode())
            if name not in wanted:
                continue
            added.add(name)
            end = block_end(estimate, match.start())
            block = None
            for line in text_lines(estimate[match.start():end].decode()):
                if line.startswith("*D_NET"):
                    fields = line.split()
                    line = f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:.6g}\n"
                    block = None
                elif line.startswith("*CAP"):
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
                out.write(line.encode())
    missing = wanted - added
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets not in {args.estimate}, such as {sorted(missing)[0]}")
    print(f"spef_merge: {len(dropped)} nets of the extraction replaced, {len(added) - len(dropped)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
