#!/usr/bin/env python3
"""Print the RTL files of a design JSON, failing on any that is missing."""

import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
missing = [name for name in design["files"] if not Path(name).is_file()]
if missing:
    sys.exit("rtl_files: missing " + " ".join(missing))
print(" ".join(design["files"]))
