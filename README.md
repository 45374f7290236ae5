# Violet-HOST

Violet-HOST is the semaphore and channel-switch host engine of a datacenter GPU.
It serves 512 time-sliced channels with 6 resident slots.
It fetches pushbuffers over the memory hub's read port, unpacks 32-bit method headers into one method FIFO per slot, and dispatches one 64-bit method per cycle.
A failed semaphore acquire blocks its channel in a four-way hashed watch list, and releases on the 80-bit release bus wake the satisfied waiters.
A 576-bit bus of the memory hub crosses the block through two pipeline stations.
The block is one flat level, `violet_host`, in ASAP7 at 900 MHz.

![Routed layout](doc/route.png)

The picture is the routed and filled layout of run s1 (commit ec98bc4), reduced by `make doc/route.png`: watch ways along the north-west edge, channel state along the south-west edge, the runlist between them, the six method FIFOs in the east centre, and the feedthrough stations in the east third, as bands under the north pins and over the south pins.

## Targets and results

Figures come from the run or commit named in each row.
Run s1 is `make signoff` on the scripts and RTL of commit ec98bc4: the layout from synthesis to GDS, the project's own checks, the hand-off views and the sign-off command (`runs/signoff-s1.rst`).
The sign-off command gave **SIGNOFF PASS** on run s1: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge (`runs/signoff-s1-excerpts.txt`, `runs/signoff.csv`).

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | +51.1 ps worst setup slack at SS on extracted parasitics with 5% derates (10% on the macros), from the sign-off command | run s1 |
| Hold at FF | closed | +7.5 ps worst hold slack at FF, from the sign-off command | run s1 |
| Register-port clock | 200 MHz, asynchronous | timed with the core clock; crossings bounded by set_max_delay and listed by scheme | run s1 |
| Scan shift | 16 chains at 100 MHz | 16 chains of 1,011 to 1,014 flops, one lockup latch; shift setup +861 ps at SS and hold +7.5 ps at FF from the sign-off command; flush through every chain with 0 mismatches | run s1 |
| Port budgets | 600, 550, 500, 400 ps and 2.0 ns by interface | in `constraints/func.sdc`, counted from the mean register clock arrival; port registers within -11.2 to +7.4 ps of that mean at SS | run s1 |
| Outline | 1.5 : 1 at 52% starting utilisation | die 259.20 x 172.80 um, core 254.88 x 168.48 um, 52.2% with scan flops counted | commit 8f30bd6 |
| Edges | as the requirements place them | held by `scripts/check_floorplan.py` in CI | CI |
| Routing | M1 to M7 | signals on M2 to M7, M1 for pins and rails; 0 router violations, no gcell edge short of tracks | run s1 |
| SLVT share | at most 32% of cells | 6.7% of the routed cells (6,111 of 91,730) | run s1 |
| Static IR drop | 2% per rail | 0.44% on VDD and on VSS (3.1 mV of 0.70 V, static, at TT, with the supplies ideal at the block's M7 pins), from the sign-off command | run s1 |
| Release to fetch | at most 12 cycles | 10 cycles (worst of 6 trials) | bench `latency`, run s1 |
| Feedthrough | exactly 2 cycles | 2 cycles, measured every cycle of every run; 2 stations on each of the 576 bits in the layout | bench and `make figures`, run s1 |
| Dispatch rate | at least 98 per 100 cycles | 100 per 100 cycles at a 64-cycle hub round trip | bench `workload`, run s1 |
| Bench | every run passes | 12 of 12 runs pass, 8.4 s of simulation together | run s1 |
| Coverage | 90% of lines and branches | 99.5% of lines (1,052 of 1,057), 99.6% of branches (461 of 463) | run s1 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) in control; survivor 4 is listed under Open | run s1 |

## Areas

The outline is fixed from these figures (floorplan stage, commit 8f30bd6).

| Figure | Value |
|---|---|
| Cells after synthesis | 76,378 (16,195 flops) |
| Standard-cell area with scan | 11,938 um2 (10,757 um2 before the scan flops replace the flops) |
| Macro area, 15 macros | 10,463 um2 |
| Core at 52% | 254.88 x 168.48 um, 42,942 um2 |
| Die at 1.5 : 1 | 259.20 x 172.80 um, 44,790 um2 |

After routing the block has 91,730 cells without taps and fill and fills 55.4% of the core (run s1).

## Size by unit

`SLOTS` was set after the first synthesis of the whole RTL, which counted 87,123 cells at `SLOTS` = 8.
Each slot with its share of dispatch took about 4,350 cells, so 6 slots come nearest the planned 50,000 cells.
At `SLOTS` = 6 synthesis counts 76,378 cells (run s1):

| Unit | Cells |
|---|---|
| `u_sched` | 31,008 |
| `u_slot` (6) | 22,826 |
| `u_watch` | 11,441 |
| `u_disp` | 3,690 |
| `u_ft` | 2,304 |
| `u_chst` | 1,961 |
| `u_hub` | 1,579 |
| `u_regs` | 1,069 |
| `u_db` | 461 |
| other | 39 |

The scheduler's 512-channel bitmaps and their per-channel updates are the largest part.
The planned 50,000 cells is an estimate; the locked ceiling is 100,000.

## One level

Violet-HOST has no hardened partition.
The sign-off command times the whole flat netlist with its own extraction, so the flat timing across a hierarchy that a partitioned design needs has no boundary to cross here, and no script of the project stands in for it.

## RTL freeze

The RTL is frozen at commit ec98bc4, the commit of run s1.
The files in `rtl/` have not changed since commit dc1cdb3; the layout runs of this freeze called for no RTL change.
A later RTL change needs a reason from a report, a review or a failing test.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

- `signoff lock`, which compares the locked limits with their copy in `signoff/`;
- `make lint`, Verilator and Yosys reading the RTL;
- `make xreset xreset-bad`, the four-state reset simulation and its bad inputs;
- the tests of the project's own checks (`python3 -m unittest discover -s tests`);
- `signoff run signoff/violet_host.toml --only lock,design,bench,coverage,mutants`;
- `make place check`: synthesis, floorplan, taps, power grid, scan-flop swap, global and timing-driven placement, and the floorplan, utilisation and SLVT checks on the placed design;
- `make equiv`, the equivalence check of the placed netlist with the RTL;
- `signoff run signoff/violet_host.toml --early` on the placed DEF.

A clean clone ran `make ci` in 81 minutes on this machine at commit f2cbbb1, at a lower priority beside a whole sign-off run. The bench's build takes about 28 minutes of that, once for the bench, once for coverage and once for the mutants.

`make signoff` runs the rest, outside CI: scan stitching, clock trees, routing, fill and GDS (`make gds`), the four-state reset check, the scan flush through every chain and its broken-chain cases (`make flush flush-broken`), the routed figures and bus plan (`make figures`), the equivalence of the routed netlist, the hand-off views (`make handoff`), and the whole sign-off command on the filled layout, which records its figures in `runs/signoff.csv`.
Each layout stage writes its database to `build/flow/` and is redone only when the content of its inputs changes.

The project needs the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, KLayout with its Python module, Python 3.11 and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

## The project's own checks

| Check | Target | Result | Source |
|---|---|---|---|
| Four-state reset (`make xreset`) | no control output unknown after reset, none 1 in reset | 5 control outputs, 0 faults in 1,000 clk and 220 regclk cycles; the bad wrapper and a zero start fail it | run s1 |
| Scan flush (`make flush`) | a pattern through every chain | 16 chains, 2,092 to 2,094 bits each, 0 mismatches; a skipped SI, a crossed SI and a chain list short of one flop fail it | run s1 |
| Routed equivalence | routed netlist equal to the RTL | equivalent with `scan_en` = 0, 27 s | run s1 |
| Clock insertion and skew (`make figures`) | reported | clk 329.2 to 354.1 ps at SS (skew 24.9 ps), 194.2 to 213.8 ps at FF; regclk 125.0 to 126.8 ps at SS. The sign-off command's own figures: latency 344 ps, skew 34 ps, port skew 11.3 ps, clock slew 34.3 ps | run s1 |
| Long buses (`make figures`) | stations, layers, repeaters, slack | `doc/bus_plan.rst`; feedthrough 2 stations on every bit, no wire above M7 on any bus | run s1 |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty, netlist, SPEF, SDC agree | 1,772 signal pins in every view; LEF size equals the die | run s1 |

## Long buses

From `make figures` in run s1; `doc/bus_plan.rst` gives each hop. Slack is in ps, setup at SS and hold at FF, on the flow's extracted wires.

| Bus | Bits | Stations a bit | Layers | Repeaters (most a bit) | Setup | Hold |
|---|---|---|---|---|---|---|
| feedthrough | 576 | 2 | M2 to M7, mostly M3, M5 and M7 | 4,401 (10) | +247.5 | +19.7 |
| hub return | 265 | 2 | M2 to M7 | 793 (3) | +295.6 | +10.4 |
| hub request | 53 | 1 | M2 to M7, mostly M4 and M6 | 107 (3) | +143.2 | +20.5 |
| dispatch | 66 | 1 | M2 to M7 | 137 (5) | +184.1 | +39.5 |
| release | 81 | 1 (0 for `rel_addr[1:0]`) | M2 to M7, mostly M3, M5 and M7 | 167 (3) | +197.1 | +5.9 |

The repeaters count the port buffers, the hold cells and the inverter behind each station flop, since the scan flops give QN only.

## Documents

- `doc/interface.rst`: ports, pushbuffer and method formats, semaphores, register map, reset, requests that meet.
- `doc/spec.rst`: units, the release-loop pipeline, the rules between units.
- `doc/design_review.rst`: the review table, with the test that covers each finding.
- `doc/flow.rst`: floorplan, pin plan and constraints.
- `doc/route.rst`: scan stitching, clock trees, routing and GDS.
- `doc/bus_plan.rst`: the bus plan, with the figures of run s1.
- `doc/handoff.rst`: the hand-off views.
- `runs/runs.rst`: the table of runs and a record of each.

## Closed and open

Closed:

- Full RTL of every unit at `SLOTS` = 6, 15 macros, frozen at ec98bc4.
- The bench: 12 runs, every finding of the design review covered by a run (`doc/design_review.rst`), both fixed latencies and the dispatch rate measured. Three more checks in c40f7cc (reset in mid-handshake, round robin past the pointer, a release beside an insertion) catch three mutants that had survived.
- Layout from synthesis to GDS as scripted stages, with a database after each: scan stitching with gated scan ports, clock trees, repair at SS and FF in func and shift, global and detailed routing on M2 to M7 with 0 router violations, fill, GDS (`doc/route.rst`).
- The project's own checks on the routed design: four-state reset, scan flush, routed equivalence, clock and bus figures, hand-off views (table above).
- CI on a clean clone at f2cbbb1.

Open:

- Mutant 4 survives: a stuck value in the multiplexer of `u_regs.dbg_req` makes the watch list's debug read run every 4 cycles. By reading the RTL, it delays a release by at most one cycle (10 cycles measured against 12 allowed) and ages the WATCH data by about 3 cycles; the interface note states neither closely enough for a check.
- The clock ports got a port buffer (`BUFx4_ASAP7_75t_R`) at timing-driven placement, which the tree builder kept inside the clk and regclk trees. It adds about 80 ps to the clk insertion delay and 50 ps to regclk's. `flow/port_buffers.tcl` should leave the clock ports out by name.
- Hold at FF closes with +7.5 ps at sign-off, against a repair margin of 10 ps at global route.
- The 1,152 inverters that synthesis puts behind the feedthrough flops. The scan flops give QN only, and the synthesis tool keeps register polarity for the whole design, with no option per module.
- The IR drop is judged with the supplies ideal at the block's own M7 pins; the top's bumps are not known here.
- The macro figures rest on the kit's abstract fakeram views with a typical corner only, so paths through them are estimates.
- The plan's skip of the way read for a release to an empty set: every release now reads the ways, for timing (`doc/spec.rst`).
- The plan's model-checking item for the protocol was not done.
- CI takes over an hour, against an aim of 20 minutes, mostly in three builds of the bench.
