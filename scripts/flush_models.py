#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The kit models RVT only. LVT and SLVT cells have the same function under another suffix.
SUFFIXES = ("R", "L", "SL")
KIT_SUFFIX = "_ASAP7_75t_R"

# The output buffer of a flop or latch model, the last gate before its pin.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


def with_clock_to_q(text, delay_ns):
    """Delays the outputs of flops and latches; clock gates keep their zero delay."""
    return STORAGE_OUTPUT.subn(rf"\1buf #({delay_ns}) (\2, \3);", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir", type=Path, help="the kit's folder of Verilog cell models")
    parser.add_argument("--out", type=Path, required=True, help="folder of the run-time copies")
    parser.add_argument("--list", type=Path, required=True, help="the simulator's file list of the copies")
    parser.add_argument("--clock-to-q-ps", type=int, default=50,
                        help="output delay of flops and latches; 0 keeps the models as they are")
    arguments = parser.parse_args()

    sources = sorted(arguments.kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"FAIL flush_models: no cell models in {arguments.kit_dir}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # ZERO-DELAY RACES
    # Without specify blocks every cell switches in zero time. A flop whose clock passes more
    # tree buffers than its neighbour's could then take the neighbour's new value. A clock-to-Q
    # delay with zero-delay clock trees keeps each shift to one flop a cycle.
    delay_ns = arguments.clock_to_q_ps / 1000
    outputs = 0
    written = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name and delay_ns > 0:
            text, outputs = with_clock_to_q(text, delay_ns)
            if outputs == 0:
                sys.exit(f"FAIL flush_models: no flop or latch output found in {source}")
        if KIT_SUFFIX not in text:
            sys.exit(f"FAIL flush_models: no {KIT_SUFFIX} cell in {source}")
        for suffix in SUFFIXES:
            target = arguments.out / source.name.replace("_RVT_", f"_{suffix}_")
            target.write_text(text.replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}"))
            written.append(target)

    arguments.list.write_text("".join(f"{path}\n" for path in written))
    print(f"flush_models: {len(written)} files in {arguments.out}, "
          f"{outputs} flop and latch outputs delayed by {arguments.clock_to_q_ps} ps")


if __name__ == "__main__":
    main()
