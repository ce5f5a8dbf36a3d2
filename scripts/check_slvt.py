#!/usr/bin/env python3
"""Fail on any SLVT cell in the netlists, DEF, GDS and databases of the given build folders."""

import re
import sys
from pathlib import Path

SUFFIXES = (".v", ".def", ".gds", ".odb", ".lef", ".lib")
SLVT = re.compile(rb"[A-Za-z0-9]+_ASAP7_75t_SL\b|_SLVT_|asap7sc7p5t_28_SL")

checked = 0
found = []
for folder in sys.argv[1:]:
    for path in sorted(Path(folder).rglob("*")):
        if not path.is_file() or path.suffix not in SUFFIXES:
            continue
        checked += 1
        hits = set(match.group(0).decode(errors="replace") for match in SLVT.finditer(path.read_bytes()))
        if hits:
            found.append(f"{path}: {', '.join(sorted(hits)[:5])}")

for line in found:
    print(f"check_slvt: FAIL {line}")
if not checked:
    print("check_slvt: FAIL, nothing to check in " + " ".join(sys.argv[1:]))
    sys.exit(1)
print(f"check_slvt: {checked} files checked, {len(found)} with SLVT cells")
sys.exit(1 if found else 0)
