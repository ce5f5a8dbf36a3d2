#!/usr/bin/env python3
"""Count the cells of a synthesized netlist: all cells, and logic cells without buffers, inverters' twins and ties."""

import re
import sys
from collections import Counter
from pathlib import Path

text = Path(sys.argv[1]).read_text()
kinds = Counter(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[RL]|fakeram\w*|cdu_bank)\s+\S+\s*\(", text, re.M))
if not kinds:
    sys.exit("count_cells: no cells found")
total = sum(count for name, count in kinds.items() if "ASAP7" in name)
buffers = sum(count for name, count in kinds.items() if name.startswith(("BUF", "TIE")))
flops = sum(count for name, count in kinds.items() if name.startswith(("DFF", "SDF")))
lvt = sum(count for name, count in kinds.items() if name.endswith("_L"))
print(f"synth_cells {total}")
print(f"logic_cells {total - buffers}")
print(f"flops {flops}")
print(f"lvt_cells {lvt}")
for name in sorted(kinds):
    if "ASAP7" not in name:
        print(f"macro {name} {kinds[name]}")
