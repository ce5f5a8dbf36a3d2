#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets (scripts/check_floorplan.tcl)."""

import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
args = parser.parse_args()

if not os.path.isfile(args.odb):
    sys.exit(f"check_floorplan: FAIL, no database {args.odb}")
env = dict(os.environ, LEVEL=args.level, OUT=os.path.dirname(args.odb), ODB=args.odb)
try:
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/check_floorplan.tcl"],
                         env=env, capture_output=True, text=True, timeout=1200)
except (OSError, subprocess.TimeoutExpired) as error:
    sys.exit(f"check_floorplan: FAIL, {error}")
lines = (run.stdout + run.stderr).splitlines()
problems = [line for line in lines if line.startswith(("FAIL", "Error", "[ERROR"))]
if run.returncode != 0:
    problems.append(f"openroad exited with {run.returncode}")
if "check_floorplan: done" not in lines:
    problems.append("the check did not finish")
for line in lines:
    if line.startswith("check_floorplan:") and line != "check_floorplan: done":
        print(f"{args.level}: {line[len('check_floorplan: '):]}")
for problem in problems[:40]:
    print(f"{args.level}: {problem}")
print(f"check_floorplan: {args.level} {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
sys.exit(1 if problems else 0)
