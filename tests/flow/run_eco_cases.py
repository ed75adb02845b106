#!/usr/bin/env python3
"""Run the ECO's frozen-macro and reserved-track check on each bad copy of the base DEF."""
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def edit(text, change, values):
    if "add" in change:
        def shifted(match):
            start, end = match.start("value") - match.start(), match.end("value") - match.start()
            whole = match.group(0)
            return whole[:start] + str(int(match.group("value")) + change["add"]) + whole[end:]
        return re.subn(change["pattern"], shifted, text, count=change.get("count", 1))
    return re.subn(change["pattern"], change["replace"].format(**values), text, count=change.get("count", 1))


def run(args, eco_def, report):
    command = [sys.executable, "flow/eco_frozen.py", "--base", args.def_path, "--eco", eco_def,
               "--lef", *args.lef, "--report", report]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scratch", required=True, help="folder for the edited copies and their reports")
    args = parser.parse_args()

    cases = tomllib.load(open(os.path.join(ROOT, "tests", "cases", "eco_frozen_cases.toml"), "rb"))["case"]
    text = open(args.def_path).read()
    die = [int(v) for v in re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    reserved = re.search(rf"\n    - LAYER M7 RECT \( (-?\d+) {die[1]} \) \( (-?\d+) {die[3]} \)", text)
    values = {"die_y": die[3], "reserved_x": (int(reserved.group(1)) + int(reserved.group(2))) // 2}
    os.makedirs(args.scratch, exist_ok=True)
    eco_def = os.path.join(args.scratch, "eco.def")

    # an unedited copy first
    open(eco_def, "w").write(text)
    code, output, seconds = run(args, eco_def, os.path.join(args.scratch, "unedited.txt"))
    passed = failed = 0
    if code == 0 and output.rstrip().endswith("PASS"):
        print(f"ok    unedited copy passes ({seconds:.0f} s)")
        passed += 1
    else:
        print(f"FAIL  unedited copy: exit {code}, see {args.scratch}/unedited.txt")
        failed += 1

    for number, case in enumerate(cases, 1):
        edited = text
        for change in case["edits"]:
            edited, count = edit(edited, change, values)
            if count == 0:
                print(f"FAIL  {case['name']}: the edit '{change['pattern']}' matched nothing")
                failed += 1
                break
        else:
            open(eco_def, "w").write(edited)
            report = os.path.join(args.scratch, f"case_{number:02d}.txt")
            code, output, seconds = run(args, eco_def, report)
            found = case["expect"] in output
            if code != 0 and found:
                print(f"ok    {case['name']}: fails with '{case['expect']}' ({seconds:.0f} s)")
                print("      " + next(line for line in output.splitlines() if case["expect"] in line))
                passed += 1
            else:
                print(f"FAIL  {case['name']}: exit {code}, '{case['expect']}' {'found' if found else 'not found'}, "
                      f"see {report}")
                failed += 1

    os.remove(eco_def)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
