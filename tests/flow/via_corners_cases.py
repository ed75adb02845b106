#!/usr/bin/env python3
"""Walpole-ARQ: cases of flow/via_corners.py, each with its expected result.

too_close.def  a signal via 18.4 nm, corner to corner, from a cell's own V1
               (rebuild-04's marker): the net is listed
rail_close.def a signal via 18.4 nm from the last cut of a supply V1 array:
               the net is listed
apart.def      the same via 36.2 nm off: no net is listed
unknown_via.def a via that neither LEF nor DEF defines: the script stops
"""
import pathlib
import subprocess
import sys
import tempfile

root = pathlib.Path(__file__).resolve().parents[2]
cases = root / "tests/cases/via_corners"
script = root / "flow/via_corners.py"
expect = {"too_close.def": ["n1"], "rail_close.def": ["n1"], "apart.def": [], "unknown_via.def": None}

failed = 0
with tempfile.TemporaryDirectory() as scratch:
    for name, nets in expect.items():
        out = pathlib.Path(scratch) / (name + ".nets")
        run = subprocess.run([sys.executable, str(script), "--def", str(cases / name), "--lef", str(cases / "tech.lef"),
                              "--cell-lef", str(cases / "cells.lef"), "--out", str(out)],
                             capture_output=True, text=True)
        if nets is None:
            ok = run.returncode != 0 and "unknown via" in run.stderr
            got = f"exit {run.returncode}: {run.stderr.strip()}"
        else:
            listed = out.read_text().split() if run.returncode == 0 and out.exists() else None
            ok = listed == nets
            got = f"exit {run.returncode}, listed {listed} {run.stderr.strip()}"
        print(("PASS" if ok else "FAIL"), name, "-", got)
        failed += not ok
if failed:
    sys.exit(f"via_corners cases: {failed} of {len(expect)} failed")
print(f"via_corners cases: {len(expect)} of {len(expect)} passed")
