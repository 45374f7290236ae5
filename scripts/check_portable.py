#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# An absolute path starts a word: a slash, a name and another slash, or a home folder.
ABSOLUTE = re.compile(r"(?:^|[\s\"'{(=,:])(~?/[A-Za-z0-9_.+-]+/)")
VARIABLE = re.compile(r"\$\{?([A-Z][A-Z0-9_]*)\b|\$::env\(|\[\s*exec\b")
# A hand-off file reads nothing beside itself and calls no procedure of the sign-off command.
READS = re.compile(r"^\s*(source|read_sdc|read_liberty|read_lef|include)\b|\b(at_mean_arrival|mean_clock_arrival)\b")
SHOWN = 20


def findings_of(path):
    findings = []
    lines = Path(path).read_text(errors="replace").splitlines()
    if not lines:
        return [f"{path} is empty"]
    for number, line in enumerate(lines, 1):
        match = ABSOLUTE.search(line)
        if match:
            findings.append(f"{path}:{number} names the path {match.group(1)}")
        match = VARIABLE.search(line)
        if match:
            findings.append(f"{path}:{number} names the environment: {match.group(0)}")
        match = READS.search(line)
        if match:
            findings.append(f"{path}:{number} reads or calls outside itself: {match.group(0).strip()}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Checks that hand-off files name no path or variable of this machine.")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    findings = []
    for path in arguments.files:
        if not Path(path).is_file():
            findings.append(f"{path} is missing")
            continue
        findings += findings_of(path)
    print(f"portable: {len(arguments.files)} files")
    if findings:
        for finding in findings[:SHOWN]:
            print(f"FAIL portable: {finding}")
        if len(findings) > SHOWN:
            print(f"FAIL portable: {len(findings) - SHOWN} more findings")
        sys.exit(1)
    print("PASS portable")


if __name__ == "__main__":
    main()
