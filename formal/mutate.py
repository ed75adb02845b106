#!/usr/bin/env python3
"""Write a mutated copy of one RTL module for the formal miters."""

import argparse
import pathlib
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spec", type=pathlib.Path, help="mutation in TOML")
    parser.add_argument("folder", type=pathlib.Path, help="folder for the copy, MODULE_mutant.sv")
    args = parser.parse_args()

    spec = tomllib.loads(args.spec.read_text())
    source = pathlib.Path(spec["source"])
    lines = source.read_text().split("\n")

    # the edit applies only to the exact frozen line
    index = spec["line"] - 1
    if index >= len(lines) or lines[index] != spec["original"]:
        found = lines[index] if index < len(lines) else "end of file"
        sys.exit(f"{args.spec}: line {spec['line']} of {source} reads {found!r}, not {spec['original']!r}")
    lines[index:index + 1] = spec["mutated"].split("\n")

    # The copy gets a module name of its own, so that the miter can hold both.
    module = spec["module"]
    header = re.compile(rf"^module {re.escape(module)}\b")
    matches = [n for n, text in enumerate(lines) if header.match(text)]
    if len(matches) != 1:
        sys.exit(f"{args.spec}: expected one declaration of module {module} in {source}, found {len(matches)}")
    lines[matches[0]] = header.sub(f"module {module}_mutant", lines[matches[0]])

    output = args.folder / f"{module}_mutant.sv"
    args.folder.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"{output}: {source} line {spec['line']} mutated ({spec['title']})")


if __name__ == "__main__":
    main()
