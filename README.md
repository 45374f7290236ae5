# Violet-HOST

Violet-HOST is the semaphore and channel-switch host engine of a datacenter GPU.
It serves 512 time-sliced channels with 6 resident slots.
It fetches pushbuffers over the memory hub's read port, unpacks 32-bit method headers into one method FIFO per slot, and dispatches one 64-bit method per cycle.
A failed semaphore acquire blocks its channel in a four-way hashed watch list, and releases on the 80-bit release bus wake the satisfied waiters.
A 576-bit bus of the memory hub crosses the block through two pipeline stations.
The block is one flat level, `violet_host`, in ASAP7 at 900 MHz.

![Placed layout](doc/placement.png)

The picture is the placed design of commit 04b99ab, reduced by `make doc/placement.png`: watch ways along the north edge, channel state along the south edge, the six method FIFOs in the east centre, and the feedthrough stations as bands under the north and over the south pins.

## Targets and results

Figures come from the commit or run named in each row. The design is not signed off: the routed layout of run rt has not yet been through the sign-off command.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | +73.6 ps worst setup slack on extracted wires after detailed routing (flow's own timing, not sign-off) | run rt, 582e6d7 |
| Hold at FF | closed | +1.8 ps on extracted wires (flow's own timing) | run rt |
| Register-port clock | 200 MHz, asynchronous | constrained, crossings bounded by set_max_delay; timed in run rt with the core clock | run rt |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 1,011 to 1,014 flops, one lockup latch; shift hold +1.8 ps at FF; no flush simulation yet | run rt |
| Outline | 1.5 : 1 at 52% starting utilisation | 247.2 x 164.4 um core, 51.9% | run place-slots6 |
| Routing | M1 to M7 | routed on M2 to M7, M1 for pins and rails; 0 router violations, no gcell edge short of tracks | run rt |
| SLVT share | at most 32% of cells | 7.5% after placement | run place-slots6 |
| Static IR drop | 2% per rail | not run | - |
| Release to fetch | at most 12 cycles | 10 cycles (worst of 6 trials) | bench `latency`, 5973a73 |
| Feedthrough | exactly 2 cycles | 2 cycles, measured every cycle of every run | bench, 5973a73 |
| Dispatch rate | at least 98 per 100 cycles | 100 per 100 cycles at a 64-cycle hub round trip | bench `workload`, 5973a73 |
| Bench | every run passes | 12 of 12 runs pass, 8.1 s of simulation together | sign-off command, 5973a73 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches | sign-off command, 5973a73 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% (20 of 20) | sign-off command, 5973a73 |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

- `signoff lock`, which compares the locked limits with their copy in `signoff/`;
- `make lint`, Verilator and Yosys reading the RTL;
- the tests of the project's own checks (`python3 -m unittest discover -s tests`);
- `signoff run signoff/violet_host.toml --only lock,design,bench,mutants`;
- `make place check`: synthesis, floorplan, taps, power grid, scan-flop swap, global and timing-driven placement, and the floorplan, utilisation and SLVT checks on the placed design;
- `make equiv`, the equivalence check of the placed netlist with the RTL;
- `signoff run signoff/violet_host.toml --early` on the placed DEF.

A clean clone ran `make ci` in 32 minutes on this machine at commit c1f800d (8 threads, with other jobs running). The checks added to the bench in 5973a73 lengthen its build to about 28 minutes, so CI now takes over an hour.
Its early sign-off run on the placed DEF gave SIGNOFF PARTIAL, the best that an early run gives: sdc (21 items), constrained (19), exceptions (3) and the tap rule passed.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`, `make early`, `make bench`.
Each layout stage writes its database to `build/flow/` and is redone only when the content of its inputs changes.

The project needs the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, Python 3.11 and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

## Documents

- `doc/interface.rst`: ports, pushbuffer and method formats, semaphores, register map, reset, requests that meet.
- `doc/spec.rst`: units, the release-loop pipeline, the rules between units.
- `doc/design_review.rst`: the review table, with the test that covers each finding.
- `doc/flow.rst`: floorplan, pin plan and constraints.
- `doc/route.rst`: scan stitching, clock trees, routing and GDS, with the figures of run rt and a picture of the routed layout.
- `runs/runs.rst`: the table of runs and a record of each.

## Size

`SLOTS` was set after the first synthesis of the whole RTL, which counted 87,123 cells at `SLOTS` = 8.
Each slot with its share of dispatch took about 4,350 cells, so 6 slots come nearest the planned 50,000 cells.
At `SLOTS` = 6 synthesis counts 75,874 cells (commit 04b99ab):

| Unit | Cells |
|---|---|
| `u_sched` | 31,176 |
| `u_slot` (6) | 22,378 |
| `u_watch` | 11,219 |
| `u_disp` | 3,693 |
| `u_ft` | 2,304 |
| `u_chst` | 1,955 |
| `u_hub` | 1,578 |
| `u_regs` | 1,077 |
| `u_db` | 455 |
| other | 39 |

The scheduler's 512-channel bitmaps and their per-channel updates are the largest part.
The planned 50,000 cells is an estimate; the locked ceiling is 100,000.

## Closed and open

Closed:

- Full RTL of every unit at `SLOTS` = 6, 15 macros.
- The bench: 12 runs, every finding of the design review covered by a run (`doc/design_review.rst`), both fixed latencies and the dispatch rate measured.
- Placement within the clock at SS (commit 04b99ab), and the placed netlist proved equal to the RTL by the equivalence check.
- Coverage and mutants above their bars. Four mutants survive (listed under Open).

Open:

- Surviving mutants of the drawn 30: 0 (a watch valid bit set for every way of a set, reachable only through a disable between an insertion's grant and write), 4 and 18 (no difference found at the ports), and 6 (round robin within a group; a check of the order passes on it, cause not found).
- The sign-off command has not been run on the routed layout. Scan stitching, clock trees, routing, fill and GDS run as scripted stages (`doc/route.rst`, `make stitch cts groute droute fill gds`), outside CI.
- No flush simulation of the scan chains, and no equivalence check of the routed netlist.
- The early sign-off checks of the stitched design fail on `scan_out` in func: it has no port budget in the configuration, and chain 0's end on regclk is timed for setup with hold cut. CI runs the early checks on the placed design, before stitching.
- The 1,152 inverters that synthesis puts behind the feedthrough flops. The scan flops give QN only, and the synthesis tool keeps register polarity for the whole design, with no option per module.
- The plan's skip of the way read for a release to an empty set: every release now reads the ways, for timing (`doc/spec.rst`).
