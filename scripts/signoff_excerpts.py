#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The worst path of each timing report that the sign-off command leaves in its output folder.
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
REPORTS = ("setup", "hold")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def worst_path(report):
    """Lines of the path with the least slack in a report, from its start point to its slack."""
    lines = report.read_text().splitlines()
    worst = None
    start = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = number
        match = SLACK.match(line)
        if match and start is not None:
            slack = float(match.group(1))
            if worst is None or slack < worst[0]:
                worst = (slack, lines[start:number + 1])
            start = None
    if worst is None:
        sys.exit(f"FAIL signoff_excerpts: {report} has no path with a slack")
    return worst[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the sign-off command's output folder")
    parser.add_argument("--log", type=Path, required=True, help="the command's printed verdict")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    log = arguments.log.read_text().splitlines()
    verdict = [line for line in log if line.startswith("SIGNOFF ")]
    if not verdict:
        sys.exit(f"FAIL signoff_excerpts: {arguments.log} has no verdict")

    text = ["Sign-off excerpts, written by scripts/signoff_excerpts.py", "", "Verdict and checks", ""]
    text += [line for line in log if line.strip()]
    for mode in MODES:
        for corner in CORNERS:
            for kind in REPORTS:
                report = arguments.run / "timing" / mode / corner / f"{kind}.rpt"
                if not report.exists():
                    sys.exit(f"FAIL signoff_excerpts: missing {report}")
                text += ["", f"Worst {kind} path, {mode}, {corner}", ""]
                text += worst_path(report)
    arguments.out.write_text("\n".join(text) + "\n")
    print(f"{arguments.out}: {verdict[0]}")


if __name__ == "__main__":
    main()
