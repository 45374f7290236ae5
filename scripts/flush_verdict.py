#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain +(\d+): length +(\d+) .* bits checked +(\d+), mismatches +(\d+)")
FINAL_LINE = re.compile(r"^FLUSH (PASS|FAIL)\b")


def read_log(path, chain_count):
    """Mismatches by chain and the final word; a missing line stops the run."""
    if not Path(path).is_file():
        sys.exit(f"FAIL flush_verdict: no log {path}")
    mismatches = {}
    final = None
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            mismatches[int(match.group(1))] = int(match.group(4))
        match = FINAL_LINE.match(line)
        if match:
            final = match.group(1)
    if final is None:
        sys.exit(f"FAIL flush_verdict: {path} has no FLUSH PASS or FLUSH FAIL line")
    # A run cut short by the watchdog fails before its chain lines.
    cut_short = final == "FAIL" and not mismatches
    if sorted(mismatches) != list(range(chain_count)) and not cut_short:
        sys.exit(f"FAIL flush_verdict: {path} reports chains {sorted(mismatches)}, expected 0 to {chain_count - 1}")
    return mismatches, final


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the simulation's output")
    parser.add_argument("--exit-code", type=int, required=True, help="the simulator's exit code")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--broken-chain", type=int, default=None,
                        help="the run must fail on this chain alone")
    arguments = parser.parse_args()

    mismatches, final = read_log(arguments.log, arguments.chains)
    bad = sorted(chain for chain, count in mismatches.items() if count)

    if arguments.broken_chain is None:
        if final != "PASS" or arguments.exit_code != 0 or bad:
            sys.exit(f"FAIL flush: {final}, exit {arguments.exit_code}, chains with mismatches {bad}")
        print(f"PASS flush: {arguments.chains} chains, no mismatch")
        return

    # BAD INPUT
    if final != "FAIL" or arguments.exit_code == 0:
        sys.exit(f"FAIL flush-broken: chain {arguments.broken_chain} is broken, "
                 f"the run says {final} with exit {arguments.exit_code}")
    if bad != [arguments.broken_chain]:
        sys.exit(f"FAIL flush-broken: mismatches on chains {bad}, expected {arguments.broken_chain} alone")
    print(f"PASS flush-broken: chain {arguments.broken_chain} fails with "
          f"{mismatches[arguments.broken_chain]} mismatches, the other chains pass")


if __name__ == "__main__":
    main()
