#!/usr/bin/env python3
"""Write the updated ASAP7 kit views under build/ from the installed platform."""

import argparse
import gzip
import os
import re
from pathlib import Path

CAP_SCALE = 1.12
RAISED_LAYERS = (1, 2, 3, 4, 5)
BANNED_VT = "SLVT"
BANNED_KINDS = ("flip-flop", "latch", "clock gate")
CAPACITANCE_SECTIONS = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LIBERTY_TOKEN = re.compile(
    r"(?P<group>(?P<group_name>\w+)\s*\((?P<group_args>[^(){};]*)\)\s*\{)"
    r"|(?P<close>\})"
    r"|(?P<attribute>^[ \t]*(?P<name>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;?[ \t]*$)",
    re.M)
LIBRARY_NAME = re.compile(r"^asap7sc7p5t_[A-Z0-9]+_([A-Z]+)_(TT|SS|FF)_")
CELL_VT_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# Liberty cells

def new_cell():
    return {"area": None, "kinds": set(), "clocked": False, "inputs": {}, "outputs": {}}


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    library = None
    cells = {}
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("group"):
            kind = token.group("group_name")
            argument = token.group("group_args").strip().strip('"')
            stack.append((kind, argument))
            if kind == "library" and len(stack) == 1:
                library = argument
            elif kind == "cell" and len(stack) == 2:
                cells[argument] = new_cell()
            elif kind in ("ff", "ff_bank", "latch", "latch_bank") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["kinds"].add("flip-flop" if kind.startswith("ff") else "latch")
            continue
        if token.group("close"):
            if not stack:
                raise KitError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        name, value = token.group("name"), token.group("value").strip().strip('"')
        inner = [kind for kind, _ in stack[2:]]
        if inner == [] and name == "area":
            cell["area"] = float(value)
        elif inner == [] and name == "clock_gating_integrated_cell":
            cell["kinds"].add("clock gate")
        elif inner == ["pin"]:
            pin = stack[2][1]
            if name == "clock" and value == "true":
                cell["clocked"] = True
            elif name == "direction":
                (cell["inputs"] if value == "input" else cell["outputs"]).setdefault(pin, None)
            elif name == "capacitance":
                cell["inputs"][pin] = float(value)
            elif name == "function":
                cell["outputs"][pin] = value
    if stack or library is None:
        raise KitError(f"{path}: no complete library group")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise KitError(f"{path}: cell {name} has no area")
    return library, cells


def cell_kind(name, cell):
    if "clock gate" in cell["kinds"]:
        return "clock gate"
    if "latch" in cell["kinds"]:
        return "latch"
    if "flip-flop" in cell["kinds"]:
        return "flip-flop"
    if cell["clocked"]:
        raise KitError(f"{name} has a clock pin but is neither flip-flop, latch nor clock gate")
    return None


def is_inverter(cell):
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    pin = next(iter(cell["inputs"]))
    function = (next(iter(cell["outputs"].values())) or "").replace(" ", "")
    return function in (f"!{pin}", f"(!{pin})", f"!({pin})")


def read_kit_cells(platform):
    paths = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_*_TT_*.lib*"))
    if not paths:
        raise KitError(f"no typical-corner standard-cell Liberty under {platform / 'lib/NLDM'}")
    by_vt = {}
    suffix_of_vt = {}
    for path in paths:
        library, cells = read_liberty(path)
        match = LIBRARY_NAME.match(library)
        if not match:
            raise KitError(f"{path}: library {library} does not name its Vt")
        vt = match.group(1)
        for name, cell in cells.items():
            suffix = CELL_VT_SUFFIX.search(name)
            if not suffix:
                raise KitError(f"{path}: cell {name} has no Vt suffix")
            if suffix_of_vt.setdefault(vt, suffix.group(1)) != suffix.group(1):
                raise KitError(f"{path}: cell {name} in {vt} does not end in _{suffix_of_vt[vt]}")
            cell["library"] = path.name
            by_vt.setdefault(vt, {})[name] = cell
    return by_vt, suffix_of_vt


def read_lef_macros(platform):
    macros = {}
    for path in sorted((platform / "lef").glob("asap7sc7p5t_*.lef")):
        macro = None
        for line in read_text(path).splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                macros[macro] = {"lef": path.name, "clocked": False}
            elif macro and fields[:2] == ["USE", "CLOCK"]:
                macros[macro]["clocked"] = True
    if not macros:
        raise KitError(f"no standard-cell LEF under {platform / 'lef'}")
    return macros


def banned_cells(platform):
    by_vt, suffix_of_vt = read_kit_cells(platform)
    macros = read_lef_macros(platform)
    vt_of_suffix = {suffix: vt for vt, suffix in suffix_of_vt.items()}

    lef_suffixes = {CELL_VT_SUFFIX.search(name).group(1) for name in macros if CELL_VT_SUFFIX.search(name)}
    for suffix in sorted(lef_suffixes - set(vt_of_suffix)):
        raise KitError(f"the LEF has _{suffix} cells, but no typical-corner Liberty has that Vt")
    if BANNED_VT not in by_vt:
        raise KitError(f"no {BANNED_VT} Liberty in the kit")

    banned = {}

    # every SLVT flip-flop, latch and clock gate
    for name, cell in sorted(by_vt[BANNED_VT].items()):
        kind = cell_kind(name, cell)
        if kind:
            banned[name] = (BANNED_VT, kind, cell["library"])
    for kind in BANNED_KINDS:
        if kind not in {entry[1] for entry in banned.values()}:
            raise KitError(f"no {BANNED_VT} {kind} in the kit's Liberty")

    # Clocked SLVT cells that have a LEF view alone cannot be timed, so they are banned with the rest.
    for name, macro in sorted(macros.items()):
        suffix = CELL_VT_SUFFIX.search(name)
        if macro["clocked"] and suffix and vt_of_suffix.get(suffix.group(1)) == BANNED_VT and name not in banned:
            if name in by_vt[BANNED_VT]:
                raise KitError(f"{name} has a clock pin in {macro['lef']} but its Liberty makes it combinational")
            banned[name] = (BANNED_VT, "clocked, LEF view only", macro["lef"])

    # the smallest inverter of each Vt
    for vt in sorted(by_vt):
        inverters = {name: cell for name, cell in by_vt[vt].items() if is_inverter(cell)}
        if not inverters:
            raise KitError(f"no inverter in the {vt} Liberty")
        # Several inverters share the smallest area, so the lowest input capacitance decides.
        smallest = min(inverters, key=lambda name: (inverters[name]["area"],
                                                    next(iter(inverters[name]["inputs"].values())) or 0.0, name))
        banned[smallest] = (vt, "smallest inverter", inverters[smallest]["library"])

    for name, (vt, kind, source) in banned.items():
        if name not in macros:
            raise KitError(f"{name} ({vt} {kind}) is in {source} but in no LEF of the kit")
    return banned


# router's layer RC

def raise_layer_rc(text):
    lines = []
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*set_layer_rc\s+-layer\b", line):
            match = re.match(rf"(\s*set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)({NUMBER})(\s.*)?$", line)
            if not match:
                raise KitError(f"layer RC line {number} gives no capacitance: {line.strip()}")
            layer = int(match.group(2))
            if layer in found:
                raise KitError(f"layer RC line {number} repeats M{layer}")
            old = float(match.group(3))
            new = old * CAP_SCALE if layer in RAISED_LAYERS else old
            found[layer] = (old, new)
            if layer in RAISED_LAYERS:
                line = f"{match.group(1)}{new:.6E}{match.group(4) or ''}"
        lines.append(line)
    missing = [f"M{layer}" for layer in RAISED_LAYERS if layer not in found]
    if missing:
        raise KitError(f"{', '.join(missing)} missing from the router's layer RC")
    return "\n".join(lines) + "\n", found


# extraction rules

def raise_extraction_rules(text, routing_layers):
    lines = []
    layer_count = None
    layer = section = None
    expected_rows = 0
    in_table = False
    scaled = {layer: 0 for layer in RAISED_LAYERS}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        numeric = bool(fields) and all(re.fullmatch(NUMBER, field) for field in fields)
        if in_table:
            if fields == ["END", "DIST"]:
                if expected_rows:
                    raise KitError(f"rules line {number}: table of Metal {layer} {section} ends {expected_rows} rows short")
                in_table = False
            elif numeric and len(fields) == 4 and expected_rows > 0:
                expected_rows -= 1
                if layer in scaled and section in CAPACITANCE_SECTIONS:
                    # distance, coupling, fringe, resistance: only the two capacitances move
                    fields[1] = f"{float(fields[1]) * CAP_SCALE:.6g}"
                    fields[2] = f"{float(fields[2]) * CAP_SCALE:.6g}"
                    line = " ".join(fields)
                    scaled[layer] += 1
            else:
                raise KitError(f"rules line {number} is not a row of Metal {layer} {section}: {line.strip()}")
        elif not fields or fields[0] in ("Extraction", "DIAGMODEL", "DensityRate", "DensityModel") \
                or fields[:2] == ["END", "DensityModel"] or fields[:2] == ["WIDTH", "Table"]:
            pass
        elif fields[0] == "LayerCount" and len(fields) == 2 and fields[1].isdigit():
            layer_count = int(fields[1])
        elif fields[0] == "Metal" and len(fields) >= 3 and fields[1].isdigit():
            layer, section = int(fields[1]), fields[2]
            if layer_count is None or layer > layer_count:
                raise KitError(f"rules line {number}: Metal {layer} beyond the rules' LayerCount")
        elif fields[:2] == ["DIST", "count"] and len(fields) >= 3 and fields[2].isdigit() and layer:
            expected_rows = int(fields[2])
            in_table = True
        else:
            raise KitError(f"rules line {number} is not understood: {line.strip()}")
        lines.append(line)
    if in_table:
        raise KitError("the extraction rules end inside a table")
    for layer in RAISED_LAYERS:
        if scaled[layer] == 0:
            raise KitError(f"Metal {layer} ({routing_layers[layer - 1]}) has no capacitance rows in the extraction rules")
    return "\n".join(lines) + "\n", scaled


def routing_layers(platform):
    paths = sorted((platform / "lef").glob("*_tech_*.lef"))
    if len(paths) != 1:
        raise KitError(f"expected one technology LEF under {platform / 'lef'}, found {len(paths)}")
    layers = []
    name = None
    for line in read_text(paths[0]).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            name = fields[1]
        elif name and fields[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
            name = None
        elif fields[:1] == ["TYPE"]:
            name = None
    # Metal n in the rules is the n-th routing layer, which must be Mn.
    for number in RAISED_LAYERS:
        if number > len(layers) or layers[number - 1] != f"M{number}":
            raise KitError(f"M{number} is not routing layer {number} of {paths[0]}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    arguments = parser.parse_args()

    try:
        layers = routing_layers(arguments.platform)
        banned = banned_cells(arguments.platform)
        layer_rc, layer_values = raise_layer_rc((arguments.platform / "setRC.tcl").read_text())
        rules, scaled = raise_extraction_rules((arguments.platform / "rcx_patterns.rules").read_text(), layers)
    except (KitError, OSError) as error:
        raise SystemExit(f"kit update: {error}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "banned_cells.txt").write_text("\n".join(sorted(banned)) + "\n")
    (arguments.out / "setRC.tcl").write_text(layer_rc)
    (arguments.out / "rcx_patterns.rules").write_text(rules)

    summary = [f"Kit update of {arguments.platform}, written by flow/kit_update.py", "",
               f"{'cell':32} {'Vt':5} {'kind':22} source"]
    summary += [f"{name:32} {vt:5} {kind:22} {source}" for name, (vt, kind, source) in sorted(banned.items())]
    summary += ["", f"{'layer':6} {'capacitance':>12} {'updated':>12} {'rule rows raised':>17}"]
    summary += [f"M{layer:<5} {old:12.6E} {new:12.6E} {scaled.get(layer, 0):17d}"
                for layer, (old, new) in sorted(layer_values.items())]
    (arguments.out / "kit_update.txt").write_text("\n".join(summary) + "\n")

    kinds = {}
    for _, kind, _ in banned.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"banned cells: {len(banned)} ({counts}); extraction rows raised: {sum(scaled.values())}; "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
