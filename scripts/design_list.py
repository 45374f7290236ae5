#!/usr/bin/env python3
"""Print a list from design.json or another design file: the RTL files, the bench files, the top or the defines."""
import argparse
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("kind", nargs="?", default="files", choices=["files", "bench", "models", "top", "defines"])
parser.add_argument("--design", default="design.json", help="the design file, from the project's root")
arguments = parser.parse_args()
design = json.loads((root / arguments.design).read_text())

kind = arguments.kind
if kind == "top":
    print(design["top"])
    sys.exit()
if kind == "defines":
    # NAME=VALUE words, as the sign-off command gives them to its tools
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    print(" ".join(defines))
    sys.exit()

if kind == "files":
    items = design["files"]
elif kind == "bench":
    items = design["bench"]["files"]
else:
    items = sorted(str(p.relative_to(root)) for p in (root / "models").glob("*.sv"))

for item in items:
    if not (root / item).is_file():
        sys.exit(f"missing file: {item}")
print(" ".join(items))
