#!/usr/bin/env python3
"""Fail a placed level on unconstrained endpoints, unmatched constraints, illegal macros or open supplies."""

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--allow", default="", help="regular expression of endpoints allowed to stay unconstrained")
args = parser.parse_args()

if not os.path.isfile(args.odb):
    sys.exit(f"check_flow: FAIL, no database {args.odb}")

failed = False
for mode in args.modes.split(","):
    env = dict(os.environ, LEVEL=args.level, OUT=os.path.dirname(args.odb), ODB=args.odb, MODE=mode)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/check_flow.tcl"],
                             env=env, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_flow: FAIL, {mode}: {error}")
        failed = True
        continue
    lines = (run.stdout + run.stderr).splitlines()
    problems = []
    if run.returncode != 0:
        problems.append(f"openroad exited with {run.returncode}")
    if "check_flow: done" not in lines:
        problems.append("the check did not finish")
    inside = False
    for line in lines:
        if line == "check_flow: check_setup begin":
            inside = True
            continue
        if line == "check_flow: check_setup end":
            inside = False
            continue
        if inside and line.strip():
            if args.allow and re.search(args.allow, line):
                print(f"check_flow: {args.level} {mode}: allowed: {line.strip()}")
                continue
            if re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?\.", line.strip()):
                continue
            problems.append(f"check_setup: {line.strip()}")
        elif line.startswith("FAIL"):
            problems.append(line)
        elif re.match(r"\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]", line) or line.startswith(("Error", "Warning")):
            problems.append(line)
    for problem in problems[:40]:
        print(f"check_flow: {args.level} {mode}: {problem}")
    print(f"check_flow: {args.level} {mode}: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    failed |= bool(problems)
sys.exit(1 if failed else 0)
