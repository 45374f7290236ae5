#!/usr/bin/env python3
"""Writes a top that holds the block as one cell, each port wired straight to the cell's pin.

The timing model check times this top with the block's Liberty model in place of its netlist.
The ports come from the hand-off netlist, so the top has the block's ports, bits and directions.
"""
import argparse
import sys
from pathlib import Path

from check_handoff import netlist_ports


def declaration(name, port):
    if not port.bits:
        return f"  {port.direction} {name};"
    return f"  {port.direction} [{port.bits[-1]}:{port.bits[0]}] {name};"


def wrapper(ports, block, top, instance):
    names = sorted(ports)
    lines = [f"module {top} ({', '.join(names)});"]
    lines += [declaration(name, ports[name]) for name in names]
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {block} {instance} (\n{connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="hand-off netlist of the block")
    parser.add_argument("--block", default="violet_host", help="module of the block, the cell of the model")
    parser.add_argument("--top", default="violet_host_model_top")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        ports = netlist_ports(arguments.netlist, arguments.block)
    except (ValueError, OSError) as error:
        sys.exit(f"model_wrapper: {error}")
    # A port that is neither input nor output cannot be timed through the model.
    others = [name for name, port in ports.items() if port.direction not in ("input", "output")]
    if others:
        sys.exit(f"model_wrapper: ports neither input nor output: {', '.join(others)}")
    Path(arguments.out).write_text(wrapper(ports, arguments.block, arguments.top, arguments.instance))
    print(f"model_wrapper: {len(ports)} ports of {arguments.block} under {arguments.top}")


if __name__ == "__main__":
    main()
