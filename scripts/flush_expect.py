#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Element kinds by cell. A scan flop takes one cycle and inverts (QN only); a lockup latch,
# open while its clock is low, takes none and keeps the polarity.
KINDS = (
    (re.compile(r"SDFH"), "flop"),
    (re.compile(r"DLL"), "latch"),
)
INSTANCE = re.compile(r"^ (\S+) (\\\S+|\S+) +\(", re.MULTILINE)
CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\S+) (clk|regclk)$")


def netlist_masters(path):
    """Master of every instance, by its name without escapes."""
    masters = {}
    for master, name in INSTANCE.findall(Path(path).read_text()):
        masters[name.lstrip("\\")] = master
    return masters


def kind_of(master):
    for pattern, kind in KINDS:
        if pattern.match(master):
            return kind
    return None


def read_chains(path):
    """Elements of each chain in shift order; any line out of form stops the run."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"FAIL flush_expect: {path}:{number}: not 'chain position instance clock': {line}")
        chain, position, name, clock = match.groups()
        elements = chains.setdefault(int(chain), [])
        if int(position) != len(elements):
            sys.exit(f"FAIL flush_expect: {path}:{number}: chain {chain} position {position}, "
                     f"expected {len(elements)}")
        elements.append((name.replace("\\", ""), clock))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="the chain list of the stitch stage")
    parser.add_argument("--netlist", required=True, help="the netlist under test")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in")
    parser.add_argument("--out", required=True, help="the testbench's include file")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(arguments.ports)):
        sys.exit(f"FAIL flush_expect: chains {sorted(chains)}, expected 0 to {arguments.ports - 1}")
    masters = netlist_masters(arguments.netlist)
    if not masters:
        sys.exit(f"FAIL flush_expect: no instance in {arguments.netlist}")

    # ELEMENTS
    flops, latches = [], []
    listed = set()
    for chain in range(arguments.ports):
        counts = {"flop": 0, "latch": 0}
        for name, clock in chains[chain]:
            if name not in masters:
                sys.exit(f"FAIL flush_expect: chain {chain}: {name} is not in the netlist")
            if name in listed:
                sys.exit(f"FAIL flush_expect: chain {chain}: {name} is listed twice")
            kind = kind_of(masters[name])
            if kind is None:
                sys.exit(f"FAIL flush_expect: chain {chain}: {name} is a {masters[name]}, no scan element")
            listed.add(name)
            counts[kind] += 1
        flops.append(counts["flop"])
        latches.append(counts["latch"])

    # Every scan flop of the netlist stands in a chain.
    unlisted = sorted(name for name, master in masters.items()
                      if kind_of(master) == "flop" and name not in listed)
    if unlisted:
        sys.exit(f"FAIL flush_expect: {len(unlisted)} scan flops in no chain, first {unlisted[0]}")

    elements = [f + l for f, l in zip(flops, latches)]
    lines = [
        f"localparam int CHAINS = {arguments.ports};",
        f"localparam int CHAIN_ELEMENTS [CHAINS] = '{{{', '.join(map(str, elements))}}};",
        f"localparam int CHAIN_FLOPS [CHAINS] = '{{{', '.join(map(str, flops))}}};",
        f"localparam int CHAIN_LATCHES [CHAINS] = '{{{', '.join(map(str, latches))}}};",
        f"localparam int MAX_ELEMENTS = {max(elements)};",
        f"localparam int MAX_FLOPS = {max(flops)};",
    ]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"flush_expect: {arguments.ports} chains of {min(elements)} to {max(elements)} elements, "
          f"{sum(flops)} flops, lockup latches {sum(latches)}")


if __name__ == "__main__":
    main()
