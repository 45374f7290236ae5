#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("template", help="the job with @TOP@, @CLOCKS@, @LIBERTY@ and @GOLDEN_X@ in it")
parser.add_argument("--design", default="design.json")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--findings", required=True, help="what the reference left open")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())

# The checker needs every clock of the design.
clocks = [clock["port"] for clock in design.get("clocks", [])]
if not clocks:
    sys.exit(f"no clocks in {arguments.design}")

missing = [name for name in arguments.liberty if not Path(name).is_file()]
if missing:
    sys.exit(f"missing library: {missing[0]}")

# An x of the reference must match the netlist whatever it holds. Values that the RTL
# leaves open are listed, and the proof must still close without leave to choose them.
open_kinds = ("x", "undriven", "full_case", "parallel_case")
golden_x = "free"
for line in Path(arguments.findings).read_text().splitlines():
    if line.split(" ")[0] in open_kinds:
        print(f"open in the RTL: {line}")

values = {
    "@GOLDEN_X@": golden_x,
    "@TOP@": design["top"],
    "@CLOCKS@": ", ".join(f"'{name}'" for name in clocks),
    "@LIBERTY@": ", ".join(f"'{Path(name).resolve()}'" for name in arguments.liberty),
}
text = Path(arguments.template).read_text()
for key, value in values.items():
    text = text.replace(key, value)
Path(arguments.out).write_text(text)
