#!/usr/bin/env python3
"""Print a list from design.json: the RTL files, or the bench files."""
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())

kind = sys.argv[1] if len(sys.argv) > 1 else "files"
if kind == "files":
    items = design["files"]
elif kind == "bench":
    items = design["bench"]["files"]
elif kind == "models":
    items = sorted(str(p.relative_to(root)) for p in (root / "models").glob("*.sv"))
else:
    sys.exit(f"unknown list: {kind}")

for item in items:
    if not (root / item).is_file():
        sys.exit(f"missing file: {item}")
print(" ".join(items))
