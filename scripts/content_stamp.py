#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(paths, values):
    total = hashlib.sha256()
    for path in paths:
        file = Path(path)
        if not file.is_file():
            sys.exit(f"content_stamp: missing input {path}")
        total.update(path.encode() + b"\0")
        total.update(hashlib.sha256(file.read_bytes()).hexdigest().encode() + b"\n")
    for value in values:
        total.update(b"value\0" + value.encode() + b"\n")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    arguments = parser.parse_args()

    # The stamp is written only when the content changes, so make redoes a stage whose inputs
    # changed and not one whose inputs were only touched.
    stamp = Path(arguments.stamp)
    new = digest(arguments.inputs, arguments.value) + "\n"
    if stamp.is_file() and stamp.read_text() == new:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)
    print(f"content_stamp: {stamp} changed")


if __name__ == "__main__":
    main()
