#!/usr/bin/env python3
"""Write a stage's stamp from the sha256 of its inputs; touch it only when that changes."""

import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
digest = hashlib.sha256()
for name in sys.argv[2:]:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    digest.update(name.encode() + b"\0")
    digest.update(hashlib.sha256(path.read_bytes()).digest())
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
