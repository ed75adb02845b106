#!/usr/bin/env python3
"""Write the updated ASAP7 kit views under build/ from the installed platform."""

import argparse
import gzip
import os
import re
from pathlib import Path

CAP_SCALE = 1.12
RAISED_LAYERS = {1, 2, 3, 4, 5}
VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ICG|SDF)")


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def cell_areas(text):
    areas = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)", text, re.S):
        areas[match.group(1)] = float(match.group(3))
    return areas


def drive_strength(name):
    match = re.search(r"x(\d*)p?(\d*)_ASAP7", name)
    whole, fraction = match.group(1) or "0", match.group(2) or "0"
    return float(f"{whole}.{fraction}")


def banned_cells(library_folder):
    banned = set()

    # every SLVT flip-flop, latch and clock gate
    for path in sorted(library_folder.glob("*SLVT_TT*")):
        for name in cell_areas(read_liberty(path)):
            if name.endswith("_ASAP7_75t_SL") and SEQUENTIAL.match(name):
                banned.add(name)

    # the smallest inverter of each Vt
    for vt, suffix in VT_SUFFIX.items():
        paths = sorted(library_folder.glob(f"asap7sc7p5t_INVBUF_{vt}_TT_*"))
        if not paths:
            raise SystemExit(f"no INVBUF library for {vt} in {library_folder}")
        inverters = {name: area for name, area in cell_areas(read_liberty(paths[0])).items()
                     if name.startswith("INV") and name.endswith(f"_ASAP7_75t_{suffix}")}
        # equal areas are common, so the drive strength decides
        smallest = min(inverters, key=lambda name: (inverters[name], drive_strength(name)))
        banned.add(smallest)
    return sorted(banned)


def raise_layer_rc(text):
    lines = []
    raised = 0
    for line in text.splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)([0-9.eE+-]+)(.*)", line)
        if match and int(match.group(2)) in RAISED_LAYERS:
            line = f"{match.group(1)}{float(match.group(3)) * CAP_SCALE:.6E}{match.group(4)}"
            raised += 1
        lines.append(line)
    if raised != len(RAISED_LAYERS):
        raise SystemExit(f"expected {len(RAISED_LAYERS)} set_layer_rc lines for M1 to M5, found {raised}")
    return "\n".join(lines) + "\n"


def raise_extraction_rules(text):
    lines = []
    layer = None
    section = None
    scaled = 0
    for line in text.splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer = int(header.group(1))
            section = header.group(2)
        elif line.startswith("END DIST"):
            pass
        else:
            fields = line.split()
            capacitance_row = (len(fields) == 4 and layer in RAISED_LAYERS and section != "RESOVER"
                               and all(re.fullmatch(r"[0-9.eE+-]+", field) for field in fields))
            if capacitance_row:
                # distance, coupling, fringe, resistance: only the two capacitances move
                fields[1] = f"{float(fields[1]) * CAP_SCALE:.6g}"
                fields[2] = f"{float(fields[2]) * CAP_SCALE:.6g}"
                line = " ".join(fields)
                scaled += 1
        lines.append(line)
    if scaled == 0:
        raise SystemExit("no capacitance rows found for M1 to M5 in the extraction rules")
    return "\n".join(lines) + "\n", scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)

    banned = banned_cells(arguments.platform / "lib/NLDM")
    (arguments.out / "banned_cells.txt").write_text("\n".join(banned) + "\n")

    layer_rc = raise_layer_rc((arguments.platform / "setRC.tcl").read_text())
    (arguments.out / "setRC.tcl").write_text(layer_rc)

    rules, scaled = raise_extraction_rules((arguments.platform / "rcx_patterns.rules").read_text())
    (arguments.out / "rcx_patterns.rules").write_text(rules)

    print(f"banned cells: {len(banned)}; extraction rows raised: {scaled}; written to {arguments.out}")


if __name__ == "__main__":
    main()
