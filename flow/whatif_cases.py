#!/usr/bin/env python3
"""Run the kit update and the what-if's class and census readers on their bad cases."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COPIED = ("setRC.tcl", "rcx_patterns.rules")


def kit_copy(platform, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for part in ("lib/NLDM", "lef"):
        (folder / part).mkdir(parents=True)
        for path in sorted((platform / part).iterdir()):
            (folder / part / path.name).symlink_to(path)
    for name in COPIED:
        shutil.copyfile(platform / name, folder / name)
    return folder


def apply_edits(folder, case):
    for pattern in case.get("remove", []):
        found = list(folder.glob(pattern))
        if not found:
            return f"nothing matches {pattern}"
        for path in found:
            path.unlink()
    for edit in case.get("edits", []):
        path = folder / edit["file"]
        text = path.read_text()
        text, count = re.subn(edit["pattern"], edit["replace"], text, count=edit.get("count", 1), flags=re.M)
        if count == 0:
            return f"the edit of {edit['file']} matched nothing"
        if path.is_symlink():
            path.unlink()
        path.write_text(text)
    return None


def command(script, folder, banned):
    python = [sys.executable]
    return {
        "kit_update": python + ["flow/kit_update.py", "--platform", str(folder), "--out", str(folder / "out")],
        "whatif_classes": python + ["flow/whatif_classes.py", "--tables", str(folder / "whatif_paths.tsv"),
                                    "--banned", banned, "--census", str(folder / "whatif_census.txt"),
                                    "--report", str(folder / "classes.txt")],
        "banned_count": python + ["flow/banned_count.py", "--census", str(folder / "whatif_census.txt"),
                                  "--banned", banned, "--report", str(folder / "banned_count.txt")],
    }[script]


def inputs(script, platform, folder):
    if script == "kit_update":
        return kit_copy(platform, folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ("whatif_paths.tsv", "whatif_census.txt"):
        shutil.copyfile(CASES / name, folder / name)
    return folder


def run(arguments):
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the installed kit")
    parser.add_argument("--scratch", type=Path, required=True, help="folder under build/ for the kit copies")
    args = parser.parse_args()

    cases = tomllib.load(open(CASES / "kit_update_cases.toml", "rb"))["case"]
    passed = failed = 0

    for script in ("kit_update", "whatif_classes", "banned_count"):
        folder = inputs(script, args.platform, args.scratch / f"unedited_{script}")
        code, output = run(command(script, folder, args.banned))
        if code == 0:
            print(f"ok    {script} passes on the unedited input")
        else:
            print(f"FAIL  {script} fails on the unedited input (exit {code}): {output.strip()[-200:]}")
            failed += 1

    for number, case in enumerate(cases, 1):
        folder = inputs(case["script"], args.platform, args.scratch / f"case_{number:02d}")
        problem = apply_edits(folder, case)
        if problem:
            print(f"FAIL  {case['name']}: {problem}")
            failed += 1
            continue
        code, output = run(command(case["script"], folder, args.banned))
        if code != 0 and case["expect"] in output:
            print(f"ok    {case['name']}: {case['script']} fails with '{case['expect']}'")
            passed += 1
        else:
            print(f"FAIL  {case['name']}: {case['script']} exit {code}, '{case['expect']}' "
                  f"{'found' if case['expect'] in output else 'not found'} in: {output.strip()[-200:]}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
