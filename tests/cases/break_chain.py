#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Faults that a scan flush must find:
#   skip   the flop's SI takes the net of the SI before it, so the chain is one flop short
#          and its polarity flips; the flop before hangs.
#   cross  the flop's SI takes the net at the same position of the next chain, so the rest of
#          the chain carries that chain's pattern.
#   drop   the chain list loses the flop, which the expectation script must refuse.
MODES = ("skip", "cross", "drop")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, clock = line.split()
        chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    return chains


def instance_start(text, name):
    """Offset of the instance's text in the netlist; escaped names end in a space."""
    pattern = re.compile(rf"^ \S+ \\?{re.escape(name)} +\(", re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"break_chain: {name} found {len(found)} times in the netlist")
    return pattern.search(text).start()


def si_connection(text, name):
    """Start and end offsets of the net on the instance's SI pin."""
    start = instance_start(text, name)
    end = text.index(");", start)
    pin = text.find(".SI(", start, end)
    if pin < 0:
        sys.exit(f"break_chain: {name} has no SI pin")
    net_start = pin + len(".SI(")
    if text[net_start] == "\\":
        net_end = text.index(" ", net_start) + 1
    else:
        net_end = text.index(")", net_start)
    if text[net_end:].lstrip(" ")[0] != ")":
        sys.exit(f"break_chain: cannot read the SI net of {name}")
    return net_start, net_end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the chain list")
    parser.add_argument("--netlist", help="the good netlist (skip, cross)")
    parser.add_argument("--mode", choices=MODES, required=True)
    parser.add_argument("--chain", type=int, required=True, help="the chain to break")
    parser.add_argument("--position", type=int, default=500, help="the flop whose SI moves")
    parser.add_argument("--out", required=True, help="the broken netlist or chain list")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    position = arguments.position
    if not 2 <= position < len(chain):
        sys.exit(f"break_chain: position {position} is outside 2 to {len(chain) - 1}")
    victim = chain[position]

    if arguments.mode == "drop":
        # The positions behind it close up, so that the list stays well formed.
        kept = []
        for line in Path(arguments.chains).read_text().splitlines():
            fields = line.split()
            if line.startswith("#") or int(fields[0]) != arguments.chain or int(fields[1]) < position:
                kept.append(line)
            elif int(fields[1]) > position:
                fields[1] = str(int(fields[1]) - 1)
                kept.append(" ".join(fields))
        Path(arguments.out).write_text("\n".join(kept) + "\n")
        print(f"break_chain: chain {arguments.chain} loses {victim} at position {position} in the list")
        return

    if arguments.mode == "skip":
        source = chain[position - 1]
    else:
        neighbour = chains[(arguments.chain + 1) % len(chains)]
        source = neighbour[position]
    text = Path(arguments.netlist).read_text()
    source_start, source_end = si_connection(text, source)
    victim_start, victim_end = si_connection(text, victim)
    net = text[source_start:source_end]
    if net == text[victim_start:victim_end]:
        sys.exit(f"break_chain: {victim} already takes {net.strip()}")
    Path(arguments.out).write_text(text[:victim_start] + net + text[victim_end:])
    print(f"break_chain: chain {arguments.chain} position {position}, {victim}: SI now on {net.strip()}, "
          f"the SI net of {source} ({arguments.mode})")


if __name__ == "__main__":
    main()
