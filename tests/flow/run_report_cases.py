#!/usr/bin/env python3
"""Run each report script on its bad cases and expect it to fail with the named text."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def commands(args, def_path, scratch):
    python = [sys.executable]
    return {
        "pin_order": python + ["flow/pin_order.py", "--def", def_path, "--run", "a report test case",
                               "--out", os.path.join(scratch, "pin_order.rst")],
        "vt_share": python + ["flow/vt_share.py", "--def", def_path, "--macros", *args.macros,
                              "--report", os.path.join(scratch, "vt_share.txt")],
        "banned_count": python + ["flow/banned_count.py", "--def", def_path, "--banned", args.banned,
                                  "--macros", *args.macros, "--report", os.path.join(scratch, "banned_count.txt")],
        "whatif_rc": ["openroad", "-exit", "-no_init", "-threads", "1", "flow/whatif_rc.tcl"],
    }


def run(command, environment=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT,
                            env=dict(os.environ, **(environment or {})))
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--unrouted-odb", required=True, help="a database without wires, such as the floorplan's")
    args = parser.parse_args()

    cases = tomllib.load(open(os.path.join(ROOT, "tests", "flow", "report_cases.toml"), "rb"))["case"]
    text = open(args.def_path).read()
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    values = {"die_x": die[2], "half_y": (die[1] + die[3]) // 2, "unrouted_odb": args.unrouted_odb}

    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        # The what-if has no quick run on a good input, so only the scripts on the DEF get one.
        for script in ("pin_order", "vt_share", "banned_count"):
            code, output = run(commands(args, args.def_path, scratch)[script])
            if code == 0:
                print(f"ok    {script} passes on {args.def_path}")
            else:
                print(f"FAIL  {script} fails on the unedited design (exit {code})")
                failed += 1

        for case in cases:
            case_def = args.def_path
            edited = text
            for edit in case.get("edits", []):
                edited, count = re.subn(edit["pattern"], edit["replace"].format(**values), edited,
                                        count=edit.get("count", 1), flags=re.S)
                if count == 0:
                    break
            else:
                if "edits" in case:
                    case_def = os.path.join(scratch, "case.def")
                    open(case_def, "w").write(edited)
                command = commands(args, case_def, scratch)[case["script"]] + case.get("arguments", [])
                environment = {key: value.format(scratch=scratch, **values)
                               for key, value in case.get("environment", {}).items()}
                code, output = run(command, environment)
                if code != 0 and case["expect"] in output:
                    print(f"ok    {case['name']}: {case['script']} fails with '{case['expect']}'")
                    passed += 1
                else:
                    print(f"FAIL  {case['name']}: {case['script']} exit {code}, '{case['expect']}' "
                          f"{'found' if case['expect'] in output else 'not found'}")
                    failed += 1
                continue
            print(f"FAIL  {case['name']}: the edit matched nothing")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
