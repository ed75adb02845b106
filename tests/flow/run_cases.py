#!/usr/bin/env python3
"""Run the floorplan check on each bad case and expect the named check to fail."""
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import Def  # noqa: E402


def run_check(arguments, floorplan_def, placed_def, config):
    command = [sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"), "--floorplan-def", floorplan_def,
               "--def", placed_def, "--config", config] + arguments
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def outcome(output, check):
    for line in output.splitlines():
        if line.startswith("FAIL") and line[6:].startswith(check + ":"):
            return "fail"
    for line in output.splitlines():
        if line.startswith("ok") and line[6:].startswith(check + ":"):
            return "ok"
    return "absent"


def main():
    build = os.environ.get("FLOW_BUILD", "build/base")
    stage = os.environ.get("CHECK_STAGE_DIR", os.path.join(build, "place"))
    floorplan_def = os.path.join(ROOT, build, "floorplan", "walpole_arq.def")
    placed_def = os.path.join(ROOT, stage, "walpole_arq.def")
    config = os.path.join(ROOT, "flow", "config.mk")
    arguments = sys.argv[1:]
    for path in (floorplan_def, placed_def):
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing: run the flow first")
    cases = tomllib.load(open(os.path.join(ROOT, "tests", "flow", "cases.toml"), "rb"))["case"]

    design = Def(placed_def)
    macro = next(c for c in design.components.values() if c[0].startswith("fakeram"))
    values = {"die_x": round(design.die[2] * design.dbu), "die_y": round(design.die[3] * design.dbu),
              "macro_x": round((macro[1] + 1) * design.dbu), "macro_y": round((macro[2] + 1) * design.dbu)}
    _, baseline = run_check(arguments, floorplan_def, placed_def, config)
    placed_text = open(placed_def).read()
    config_text = open(config).read()

    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            case_def = placed_def
            case_config = config
            if "def_pattern" in case:
                text, count = re.subn(case["def_pattern"], case["def_replace"].format(**values), placed_text, count=1, flags=re.S)
                if count != 1:
                    print(f"FAIL  {case['name']}: the edit matched nothing")
                    failed += 1
                    continue
                case_def = os.path.join(scratch, "case.def")
                open(case_def, "w").write(text)
            for key, value in case.get("config", {}).items():
                text, count = re.subn(rf"^(export\s+{key}\s*=).*$", rf"\g<1> {value}", config_text, flags=re.M)
                if count != 1:
                    print(f"FAIL  {case['name']}: no setting {key}")
                    failed += 1
                    break
                case_config = os.path.join(scratch, "config.mk")
                open(case_config, "w").write(text)
            else:
                code, output = run_check(arguments, floorplan_def, case_def, case_config)
                before = outcome(baseline, case["check"])
                after = outcome(output, case["check"])
                if code != 0 and before == "ok" and after == "fail":
                    print(f"ok    {case['name']}: '{case['check']}' fails")
                    passed += 1
                else:
                    print(f"FAIL  {case['name']}: '{case['check']}' was {before} and is {after} (exit {code})")
                    failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
