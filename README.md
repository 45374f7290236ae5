# Violet-HOST

Violet-HOST is the semaphore and channel-switch host engine of a datacenter GPU.
It serves 512 time-sliced channels with 6 resident slots.
It fetches pushbuffers over the memory hub's read port, unpacks 32-bit method headers into one method FIFO per slot, and dispatches one 64-bit method per cycle.
A failed semaphore acquire blocks its channel in a four-way hashed watch list, and releases on the 80-bit release bus wake the satisfied waiters; a channel whose watch set is full is parked, with its acquire in one of 8 parked entries while one is free.
A 576-bit bus of the memory hub crosses the block through two pipeline stations.
The block is one flat level, `violet_host`, in ASAP7 at 900 MHz.
Its derivative `violet_host8`, the same block at 8 slots with 17 macros, is placed and globally routed but not yet routed (Derivative violet_host8).

![Routed layout](doc/route.png)

The picture is the routed and filled layout of release 1.4 (run q1, commit 2e51264), reduced by `make doc/route.png`: watch ways along the north-west edge, channel state along the south-west edge, the runlist between them, the six method FIFOs in the centre, the scheduler in the east third, and the feedthrough, whose 576 wires run north to south on M7 between a band of station flops under the north pins and one over the south pins.

## Sign-off

Release 1.4 is commit c92baa1.
Its run is `make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--release` from a clean clone of that commit: the layout from `rtl/` from synthesis to GDS with the ECO stage on the routed database, the project's own checks, the routed equivalence, the hand-off views with the timing model check, and the whole sign-off command at the release bars (`runs/release-1.4.rst`).
The sign-off command gave **SIGNOFF PASS** at the release bars: 30 checks passed, and lock (the clone has no locked limits beside it), frozen, antenna and levels had nothing to judge (`runs/release-1.4-excerpts.txt`; `signoff lock` passes in the working checkout).
`signoff/pending` holds no row.
Both latency faults and the bench fault of the merged runs were planted and caught, and the record check held the run's 19 figures to those of run s6 (`runs/signoff-s6.rst`), which wrote `runs/signoff.csv` from the same layout.
The clean clone rebuilt run q1's layout byte for byte (GDS sha256 `174226f6`).
Release 1.4 mends P-2 (Release 1.4, below) and is laid out anew from `rtl/` (run q1, commit 2e51264, `runs/layout-q1.rst`).
The figures below come from runs q1 and s6 and the release run unless a row names another; the commits after c92baa1 add the DRC draws of the new layout and change documents and run records. The RTL and the flow are those of c92baa1.

Release 1.3 is commit 56808d8: the P-1 fix laid out anew, **SIGNOFF PASS** at the release bars from a clean clone (`runs/release-1.3.rst`), GDS sha256 `dc1efc0d`. It carries P-2: with the set full and all 8 parked entries in use, a failing acquire kept its slot.
Release 1.2 is commit f9cb0ea: release 1.0's layout with the M-1 fix added by a functional ECO, **SIGNOFF PASS** at the release bars from a clean clone (`runs/release-1.2.rst`), GDS sha256 `abaccf99`.
Release 1.1 is commit fd74b24, the same layout: **SIGNOFF PASS** at the release bars from a clean clone (`runs/release-1.1.rst`).
Release 1.0 is commit 91480f0: **SIGNOFF PASS** at the release bars from a clean clone (`runs/release-1.0.rst`). It carries M-1 (`doc/design_review.rst`): a `CH_CTRL` disable that meets a wake of its channel in flight leaves the channel disabled with `satisfied` set.
Releases 1.0 to 1.2 carry P-1 (below).
The scripts of the ECO of release 1.1 (`eco.mk`, `flow/eco.tcl`, `scripts/eco_plan.py`, `scripts/eco_reroutes.py`, `eco/`) stay in the tree, outside the build and CI; they run as committed at f9cb0ea, whose `make signoff` rebuilds release 1.0's database from 91480f0 with its four sha256 sums asserted and adds the ECO.

## Release 1.4

Release 1.4 mends P-2 (`doc/design_review.rst`): with its watch set full and all 8 parked entries in use, a failing acquire kept its channel in its slot.
Twenty channels waiting with `ACQ_GEQ` 100 on one word that holds 1 held all 6 slots (4 blocked, 8 parked, `STATUS` 0x003f), a further channel was never loaded, and if its work led to the release of 100, the block stopped for good.
What changed:

- RTL (commit 2d937db): such a channel is parked without an entry and leaves its slot, as every other failed acquire does. A later release of its set wakes it with every parked channel; when loaded it executes its acquire again with a new read, and only that read and the releases from its request on count. A channel parked with an entry keeps release 1.3's exact rule. `u_watch` loses `ins_room` and `ins_drop`, and `u_park` its `park_room` output; synthesis counts 88 cells fewer. The interface note (Semaphores, Register port) and the specification (Insertion, Wake, Slot leaving) state the rule.
- Bench: `dr10_park_race` runs the twenty-waiter case, the producer case (100 released after the further channel's methods) and 48 waiters on three sets, and its case d parks a ninth channel without an entry, which leaves its slot, is woken and goes on after its new read. The cases fail on release 1.3's RTL (`make park-hold-held`) and pass on `rtl/`.
- Models: both follow the rule; `make model-hold` passes, and two variants that keep the held slot fail it (Specification, Model checking).
- Layout: run q1 builds the block from `rtl/` by release 1.3's flow with no change to a script or setting (`runs/layout-q1.rst`). The routed ECO stage found no station net over its bound and changed no cell; it stays a stage of the flow.

For a user of the block: the pins, pin order, outline, LEF and register map are those of release 1.3; the Liberty models and hand-off SDC follow the new layout. The new rule applies only while more than 8 channels are parked at once.

## Release 1.3

Release 1.3 mends P-1 (`doc/design_review.rst`): a parked channel lost a release that satisfied it once the semaphore moved on.
Four channels fill the four ways of a watch set, a fifth parks on `ACQ_EQ` 90 with the word at 89, and releases of 90 and then 91 come one cycle apart.
The release of 90 woke every parked channel, and the fifth read the word again, found 91 and parked again for ever.
What changed:

- RTL: `rtl/vh_park.sv` (`u_park`) holds each parked channel's acquire and a `seen` bit in one of 8 entries, which every release sets from the park on. At the load the slot arms its acquire monitor with the entry's acquire and takes `seen`, so a new read of an acquire with the same address, target and operation passes when a release since the first read satisfied it. With the set full and every entry in use, the slot kept its channel and its monitor until a way or an entry was free (P-2, mended in release 1.4). A disable frees the entry. The interface note (Semaphores, Register port) and the specification (Wake, Slot leaving) state the rules.
- Bench: run `dr10_park_race` gains the parked-wake cases (releases 90 then 91 at c + 1 to c + 3; the satisfying release 0 to 14 cycles after the failing read's return; releases that never satisfy; all 8 entries in use; a kept disable and a second disable). `make park-base` runs the run on release 1.2's RTL (commit 32136e8) and passes only when it fails there with a lost wake.
- Models: the message model and the cycle model keep what a channel is owed across a parked wake and model the entries; `make model-fault` finds the fault with the constant `PARK_FIX` false (Specification, Model checking).
- Layout: release 1.3 is laid out anew from `rtl/` by release 1.0's flow, with no ECO of logic (`runs/layout-r13.rst`). The outline is the frozen one, the pins come from a pin plan of release 1.0's pins, and the hand-off LEF and feedthrough pin order are release 1.2's byte for byte. Timing-driven placement ends with a setup repair, and an ECO stage on the routed database made 2 feedthrough station inverters stronger.
- The interface note states the entry into reset, the doorbell's first cycle, the state after reset, a register request across a reset, unlisted register bits, `runnable` through a disable, a blocked channel's `runnable`, `CH_STATUS.resident` and the methods still at the dispatch port, and the bank accesses that can delay a woken channel's load.

For a user of the block: the pins, pin order, outline, LEF and the register map are those of release 1.x; the Liberty models and hand-off SDC follow the new clock tree (`clk` at the reference register 283 to 326 ps at SS, against 239 to 277 ps in release 1.2).

## Release 1.2

What changed from release 1.1:

- The bench checks, before each reset that follows traffic, that every expected method was dispatched and every doorbell accepted, so the merged runs `dr1_dr2`, `dr3_dr4` and `dr7_dr8` fail on a miss in their first half (`tests/faults/dr1_last_trial_unwaited.patch` shows it).
- The full 48-offset race sweeps run in CI outside the sign-off list (`make race-sweeps`), with their summaries on `rtl/` and release 1.0's RTL.
- The DRC pending row and its stand-in are gone. The DRC coverage is stated as a limitation, and the M4 spacings at the macro pins are read on the whole die (`runs/drc-windows.rst`).
- Release 1.0's base comes from its RTL at 91480f0, and `make signoff` stops unless its four sums match.
- `[frozen]` holds seven unchanged layers, and the ECO's 3,863 rerouted nets are accounted by class and cause (`runs/eco-e1.rst`).
- The timing model check compares each arc by transition and clock edge, with a committed summary a corner.

Nothing changed at the ports, in the layout or in the views.


## Release 1.1

Release 1.1 fixes M-1 by a functional ECO on release 1.0's routed database; this section describes its flow as committed at f9cb0ea (release 1.2).
`rtl/vh_sched.sv` holds the fix, and `eco/m1_satisfied.patch` holds it as a patch.
The layout flow builds release 1.0's database from release 1.0's RTL as committed at 91480f0 (`build/base-rtl/`, taken from the history); stages 1 to 12 give release 1.0's netlist, routed DEF, filled DEF and GDS byte for byte, and `make signoff` stops unless all four have release 1.0's sha256 (`eco/release-1.0.sha256`; `base.gds` `a9aa3737`).
Stage 13 (`flow/eco.tcl`) adds 1,561 gates before the 512 `satisfied` flops with every start cell locked, and routes the 2,156 existing nets whose pins changed and the 1,561 new ones; stage 14 fills (`doc/route.rst`, ECO of release 1.1; `runs/eco-e1.rst`).
The detailed router moved 146 more existing nets, each listed with its cause by `scripts/eco_reroutes.py`.
The sign-off configuration holds ports, pins, pin order, outline, placement and clock tree to release 1.0's routed database, and the layers V6 to V9 and M7 to M9 with 23 named nets of the ECO excepted (`[frozen]`).

What changed for a user of the block:

- A wake sets `satisfied` only for a channel that is still blocked and not being disabled. `dr10_race`, which failed on release 1.0 for a release 1 to 3 cycles after the disable's write, passes in the sign-off list.
- The interface note now states the outcome of a disable that meets a failing acquire, and that a disable leaves the set's parked flag (Register port, `CH_CTRL`).
- The hand-off LEF gives `clk` and `regclk` USE CLOCK. The Liberty models leave `rst_n` out (the top times it with the hand-off SDC) and have input hold arcs 2.0 to 6.0 ps longer; clock-to-output arcs moved by 0.29 ps at most (`runs/handoff-liberty-changes-1.1.txt`, `doc/handoff.rst`).
- Pins, pin order, outline and the feedthrough are those of release 1.0.

## Targets and results

Each figure comes from run s6, `make signoff SIGNOFF_FLAGS=--record` on release 1.4's layout (run q1; commit 2fea358, `runs/signoff-s6.rst`), unless the row names another source.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | +30.3 ps worst setup slack at SS on extracted parasitics with 5% derates (10% on the macros), from the sign-off command; `g_slot[0].u_slot.get[0]` to `available[23]` | run s6 |
| Hold at FF | closed | +6.4 ps (func and shift) worst hold slack at FF, from the sign-off command; `u_ft.stage1[228]` to `u_ft.stage1[242]` (SI) | run s6 |
| Register-port clock | 200 MHz, asynchronous | timed with the core clock; crossings bounded by set_max_delay and listed by scheme | run s6 |
| Scan shift | 16 chains at 100 MHz | 16 chains of 1,057 to 1,059 elements, one lockup latch; worst scan path in shift: scan_in to SI +6,647.8 ps setup at SS, +11.2 ps hold at FF; SI to SI +4,652.4 ps and +6.6 ps; last flop to scan_out +6,527.2 ps and +49.3 ps; scan_en to SE +5,709.8 ps and +41.5 ps (`make scan-paths`); flush through every chain with 0 mismatches | runs q1 and s6 |
| Port budgets | 600, 550, 500, 400 ps and 2.0 ns by interface | in `constraints/func.sdc`, counted from the mean register clock arrival; port registers within -7.4 to +8.6 ps of that mean at SS (`make figures`); port skew 9.7 ps from the sign-off command | runs q1 and s6 |
| Outline | 1.5 : 1 at 52% starting utilisation | die 259.20 x 172.80 um (44,790 um2, the locked bound 44,800 um2), core 254.88 x 168.48 um, frozen at the RTL freeze, when its cells started at 52.2%; release 1.4's cells start at 53.9% (Areas) | run s6 |
| Edges | as the requirements place them | held by `scripts/check_floorplan.py` in CI; every pin at release 1.0's place (`flow/pin_plan.txt`), the LEF equal to release 1.2's; the first and last registers of every budgeted port lie in a region at their pins, at most 39.8 um from the pin | runs q1 and s6 |
| Routing | M1 to M7 | signals on M2 to M7, M1 for pins and rails; the feedthrough on M6 and M7; 0 router violations, no gcell edge short of tracks | run q1 |
| SLVT share | at most 32% of cells | 6.8% of the placed cells (6,686 of 98,562) | run q1 (Bus plan) |
| Static IR drop | 2% per rail | 0.44% on VDD (3.1 mV) and 0.48% on VSS (3.3 mV) of 0.70 V, static, at TT, with the supplies ideal at the block's M7 pins, from the sign-off command | run s6 |
| Release to fetch | at most 12 cycles | 10 cycles in each of 6 trials, on the RTL and on both netlists | run s6 |
| Feedthrough | exactly 2 cycles | 2 cycles, measured every cycle of every run; 2 stations on each of the 576 bits in the layout | run s6 |
| Dispatch rate | at least 98 per 100 cycles | 100 per 100 cycles at a 64-cycle hub round trip | run s6 |
| Bench | every run passes | 12 of 12 runs of the sign-off list pass on `rtl/`, the parked-wake cases and the waiters beyond the parked entries in `dr10_park_race`; 59.5 s of simulation together (`rtl_simulation_s`) beside 11 threads of the run, over the aim of 40 s | run s6 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.6% of branches | run s6 |
| Mutants | 85% of 30, 70% of 20 in control | 100% of 30, 100% of 20 in control | run s6 |
| Latency faults | each latency can fail | 3 of 3 caught by the sign-off command in the release 1.4 run: a third feedthrough station makes `ft_out` differ from `ft_in` of two cycles before, and three more wake stages make release to fetch 13 cycles; each fails the latency run. The bench fault of the merged runs fails `dr1_dr2` too | release 1.4 |
| Hand-off views | committed views equal the rebuilt ones | 11 of 11 committed views equal to the rebuilt ones; the timing model optimistic by +0.26 ps at most against the layout, limit 2 ps | run s6; `runs/timing-model-ss.txt`, `-tt.txt`, `-ff.txt` |

## Both fixed latencies

The bench measures both latencies in its `latency` run, on the RTL and, through the sign-off command's gate simulation, on the synthesised and the final netlist.
In run s6 the bench printed `FIGURE release_to_fetch_cycles 10` (10 cycles in each of its 6 uncontended trials, against at most 12) and `FIGURE feedthrough_cycles 2` (`ft_out` equal to `ft_in` two edges before, in every cycle of every run).
The sign-off command's gate simulation ran the same latency run on the synthesised and the routed netlist, each from three random starts and from all ones (gatesim 24 of 24 items).
The latency run also times WATCH debug reads against releases (interface note, Watch debug reads): a debug read takes way cycle s + 3, delays the release due then by exactly 1 cycle, and the bench measures 10, 10, 11 and 10 cycles for releases around it.
Two faults of the sign-off configuration show that these checks can fail: a third feedthrough station and three more stages on the wake path each fail the latency run (`tests/faults/`). The release 1.4 run planted both and caught both (`runs/release-1.4.rst`).

## Areas

The outline was fixed at the RTL freeze from these figures (floorplan stage, run s2; the same as at commit 8f30bd6), and the locked limits hold it.

| Figure | Value |
|---|---|
| Cells after synthesis at the freeze | 76,378 instances: 76,363 standard cells (16,195 flops), the sign-off command's `synth_cells` of release 1.0, and the 15 macros |
| Standard-cell area with scan | 11,938 um2 (10,757 um2 before the scan flops replace the flops) |
| Macro area, 15 macros | 10,463 um2 |
| Core at 52% | 254.88 x 168.48 um, 42,942 um2 |
| Die at 1.5 : 1 | 259.20 x 172.80 um, 44,790 um2 |

Release 1.4 synthesises to 80,965 standard cells (16,923 flops) and 12,682 um2 with scan, so its cells start at 53.9% of the frozen core; at 52% they would need a die of 262.44 x 174.96 um, over the locked 44,800 um2 (floorplan stage, run q1).
After routing, release 1.4 has 98,562 placed cells, 57.6% of the core (run q1).

## Size by unit

`SLOTS` was set after the first synthesis of the whole RTL, which counted 87,123 cells at `SLOTS` = 8.
Each slot with its share of dispatch took about 4,350 cells, so 6 slots come nearest the planned 50,000 cells.
At `SLOTS` = 6 release 1.4 synthesises to 80,980 cells with the 15 macros (run q1; `scripts/cells_by_unit.py`), release 1.3 to 81,068 (run p9) and release 1.0 to 76,378 (run s1):

| Unit | Release 1.4 | Release 1.3 | Release 1.0 |
|---|---|---|---|
| `u_sched` | 30,667 | 30,564 | 31,008 |
| `u_slot` (6) | 23,603 | 23,771 | 22,826 |
| `u_watch` | 11,470 | 11,482 | 11,441 |
| `u_park` | 4,146 | 4,165 | - |
| `u_disp` | 3,683 | 3,679 | 3,690 |
| `u_ft` | 2,304 | 2,304 | 2,304 |
| `u_chst` | 1,962 | 1,964 | 1,961 |
| `u_hub` | 1,581 | 1,578 | 1,579 |
| `u_regs` | 1,069 | 1,065 | 1,069 |
| `u_db` | 456 | 456 | 461 |
| other | 39 | 40 | 39 |

The scheduler's 512-channel bitmaps and their per-channel updates are the largest part.
The parked entries take 4,146 cells (8 entries of 90 flops, each with its release compare), and each slot about 150 more for the monitor armed from an entry.
The planned 50,000 cells is an estimate; the locked ceiling is 100,000.

## One level

Violet-HOST has no hardened partition.
The sign-off command times the whole flat netlist with its own extraction, so the flat timing across a hierarchy that a partitioned design needs has no boundary to cross here, and no script of the project stands in for it.


## RTL freeze

The RTL was frozen at commit ec98bc4, and release 1.0's logic has not changed since commit dc1cdb3 but for two fixes, each with its failing run in the design review table:
the M-1 fix in `rtl/vh_sched.sv` for release 1.1 (commit 7ad9a87), and the P-1 fix, the parked entries (`rtl/vh_park.sv` and changes in `rtl/vh_slot.sv`, `rtl/vh_watch.sv`, `rtl/vh_sched.sv`, `rtl/violet_host.sv`), for release 1.3 (commit 0883160), and the P-2 fix in `rtl/vh_watch.sv` and `rtl/vh_park.sv`, which parks a waiter without an entry when all 8 are in use, for release 1.4 (commit 2d937db).
The bench has grown since the freeze: the timed WATCH debug reads of the latency run, the `dr10_race` and `dr10_park_race` runs of the disable races and the parked wakes, the `regs_race` run of register writes that meet a doorbell or a pick, and round robin across groups in `dr6_dr10`. All are in the sign-off list.

## Build and test

The test command is `make ci`, which `.ci/run` calls after it has checked the tools, the flow's platform files and the kit, and installed with apt-get the Debian commands that are missing. It runs, in order:

- `signoff lock`, which compares the locked limits with their copy in `signoff/`;
- `make lint`, Verilator and Yosys reading the RTL;
- `make xreset xreset-bad`, the four-state reset simulation and its bad inputs;
- the tests of the project's own checks (`python3 -m unittest discover -s tests`);
- `signoff run signoff/violet_host.toml --only lock,design,bench,coverage,mutants`, on `rtl/`;
- `make place check`: the flow from synthesis of `rtl/` to timing-driven placement, and the floorplan, utilisation and SLVT checks on the placed design;
- `make equiv`, the equivalence check of that placed netlist with `rtl/`;
- `signoff run signoff/violet_host.toml --early` on the placed DEF;
- `make race-sweeps`: the full 48-offset sweeps `dr10_race_full` and `dr10_park_race_full`, outside the sign-off list, with the two sign-off sweeps on the same build.

The last five steps run as three sides at once, since they share no file (`ci.mk`): the sign-off command's bench checks of `violet_host` and of `violet_host8`, and the layout side (`make place check`, `make equiv`, the early run, the race sweeps), at 5 threads each. `make v8-lint` follows `make lint`. Each side writes its log to `build/ci/`, and both logs are printed when both sides have ended; either side failing fails CI.

A clean clone of commit 0ffc520 (release 1.4's records) passed `.ci/run` in 1,101 s (18 min 21 s) with an empty `HOME` and nothing else running.
A clean clone of commit 2c2139a (release 1.4's bench and layout flow) passed `.ci/run` in 1,363 s (22 min 43 s) with an empty `HOME`, beside the release 1.4 run of 11 threads.
A clean clone of commit 68addc0 (with run `park_hold` and the models' stop of inputs) passed `.ci/run` in 1,124 s (18 min 44 s) with an empty `HOME` and nothing else running.
A clean clone of commit 84cdcd4 (release 1.3's bench and layout flow) passed `.ci/run` in 1,182 s (19 min 42 s) with an empty `HOME`, beside the release 1.3 run of 11 threads and a DRC draw of 3.
A clean clone of commit b9b526b passed it in 1,177 s beside run s5: the sign-off side took 11 min 47 s, the derivative's side 19 min 9 s (12 min 49 s of bench checks, then placement and the early run) and the layout side 13 min 37 s.
Earlier clean clones with nothing else running took 585 s (commit 27b1fea) and 906 s (commit 2a198f7, with the derivative's side).
The aim is 20 minutes.
Before the two sides ran at once, clean clones of commits 7cd1e12 and bf75c73 took 26 and 28 minutes, each beside other runs.

`make race-sweeps` took 2 min 15 s alone at 4 threads, most of it the bench's build. `make race-sweeps-base` runs the same sweeps on release 1.0's RTL, taken from commit 91480f0. On `rtl/` all 48 `dr10_race` offsets and all 100 `dr10_park_race` trials pass. On release 1.0 only the releases in cycles s + 1 to s + 3 fail. No trial of the shorter sign-off runs has another outcome in the full sweeps (`runs/race-sweeps-rtl.txt`, `runs/race-sweeps-release-1.0.txt`, commit 672a0c2). Since the parked-wake cases joined `dr10_park_race`, that run also fails on release 1.0's RTL in those cases; `make race-sweeps-base` judges `dr10_race` only.

Every run checks, before each reset that follows traffic, that every expected method was dispatched and every doorbell accepted, as at its end. The bench fault `tests/faults/dr1_last_trial_unwaited.patch` leaves 3 methods behind at the reset inside `dr1_dr2` and fails that run there; the release run plants it.

`make park-base` builds the bench on release 1.2's RTL (commit 32136e8) and passes only when `dr10_park_race` fails there with a lost wake (at commit a0dceb3: 31 failure lines, 28 of them lost wakes, `runs/park-base-release-1.2.txt`).

`make park-hold` runs `park_hold`, outside the sign-off list, with the three cases of waiters beyond the parked entries that `dr10_park_race` also runs: twenty waiters on one word with a further channel that must dispatch, the same with the release after that channel's methods, and 48 waiters on three sets. It passes on `rtl/` at 6 and 8 slots (`PARK_HOLD_SLOTS=8`). `make park-hold-held` passes only when the cases fail with waiters held in their slots on release 1.3's RTL (commit 1d05aa5), and `make park-hold-base` passes when every waiter leaves its slot on release 1.2's RTL (`runs/park-hold.rst`). `make model-stop` and `make model-hold` run both models with the inputs able to stop, with parked entries free and with every entry in use; both pass (Specification, Model checking).

The bench builds in about 2 minutes: in the sign-off command's bench check on commit 4acddec, Verilator took 9 s and the C++ compile 93 s.
The largest generated file is `Vbench_vh_tb__3.cpp` (3.2 MB), and its largest function, the initial block of run `dr6_dr10`, has 46,815 lines.
Each run starts from its own initial block, and one process serves every register access, so no C++ function holds the whole test programme (before commit 4acddec one function of 226,086 lines held it, and its compile took over 44 minutes).

`make signoff` runs the rest, outside CI: scan stitching with the chain check, clock trees, routing, the ECO stage on the routed database, fill and GDS (`make gds`), the four-state reset check, the scan flush through every chain and its broken-chain cases (`make flush flush-broken`), the routed figures and bus plan (`make figures`), the worst scan paths (`make scan-paths`), the equivalence of the routed netlist with `rtl/`, the hand-off views with the timing model check (`make handoff`), and the whole sign-off command on the filled layout, which compares its figures with `runs/signoff.csv`.
`make signoff SIGNOFF_FLAGS=--record` writes the record instead, and `make signoff SIGNOFF_FLAGS=--release` applies the release bars and plants the latency faults; the command refuses both flags in one run.
Each layout stage writes its database to `build/flow/` and is redone only when the content of its inputs changes.
The flow repeats exactly at its pinned thread counts.

Each equivalence check compares one netlist with one RTL:

| Check | Netlist | RTL |
|---|---|---|
| `make equiv` in CI (eqcheck) | the placed netlist (`7_timing_place`) | `rtl/` |
| `make equiv` in `make signoff` (eqcheck) | the routed netlist after the ECO stage (`12_route_eco`) | `rtl/` |
| sign-off command, `equiv` | the final netlist from `13_fill.def` | the synthesised netlist, `build/flow/1_synth.v` |
| sign-off command, `rtl` | the final netlist from `13_fill.def` | `rtl/` |

Every view rebuilds from committed files: `make signoff` builds the GDS, the netlists and the SPEF in `build/handoff/views/`, and `make handoff-commit` copies the LEF, the Liberty models at SS, TT and FF, the stand-alone SDC of each mode and corner and the feedthrough pin order into `handoff/`, which the sign-off command holds to the rebuilt ones (`doc/handoff.rst`).

The project needs the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, KLayout with its Python module, Python 3.11 and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.


## The project's own checks

| Check | Target | Result | Source |
|---|---|---|---|
| Four-state reset (`make xreset`) | no control output unknown after reset, none 1 in reset | 5 control outputs, 0 faults; the bad wrapper and a zero start fail it | run s6 |
| Scan flush (`make flush`) | a pattern through every chain | 16 chains of 1,057 to 1,059 elements, 2,182 or 2,183 bits each, 0 mismatches on the routed netlist; a skipped SI, a crossed SI and a chain list short of one flop fail it | run s6 |
| Chain plan (stitch stage) | no chain link from regclk to clk, clk to regclk only through the lockup latch | 16 chains pass; six bad netlists fail it (`tests/cases/stitch_chains.toml`) | run q1 |
| Routed equivalence (`make equiv`) | the routed netlist equal to `rtl/` | equivalent with `scan_en` = 0, 22 s | run s6 |
| Frozen outline and pins (`scripts/check_floorplan.py`) | the die of the RTL freeze, the freeze's cells at 52%, pins on their edges | 259.20 x 172.80 um, 52.2% with the freeze's cells (53.9% with the present); a die of another size and a freeze figure of another cell area fail it | run q1 |
| Clock insertion and skew (`make figures`) | reported | clk 253.9 to 271.4 ps at SS (skew 17.6 ps), 151.9 to 168.6 ps at FF; regclk 64.7 to 65.9 ps at SS | run q1 |
| Port registers at their pins (`make figures`) | within the reach of their region | farthest 39.8 um (release, bound 50), 30.8, 21.0, 26.9 and 35.0 um (west, bound 52), 17.9 um (dispatch, bound 25) | run q1 |
| Long buses (`make figures`) | stations, layers, repeaters, slack, every hop | `doc/bus_plan.rst`; feedthrough 2 stations on every bit, no wire above M7 on any bus | run q1 |
| Hand-off views (`make handoff`) | GDS, LEF, Liberty, netlist, SPEF, SDC agree; pin order; clocks USE CLOCK; no machine path | 1,772 signal pins in every view; LEF size equals the die; bit i at one x on both edges, in station order; the LEF and pin order equal to release 1.2's | run s6 |
| Timing model against the layout (`make timing-model-check`) | no boundary arc optimistic by more than 2 ps, at SS, TT and FF | 6,928 arcs on 1,732 ports at each corner in func (setup and hold, rise and fall, each with its launching and capturing clock edge); largest optimism +0.26 ps at SS, +0.22 ps at TT and +0.22 ps at FF; the models carry no scan arc, so shift is not compared; a model with `db_ready` 10 ps faster, and one with only its fall arc 10 ps faster, fail it | `runs/timing-model-ss.txt`, `-tt.txt`, `-ff.txt` (run q1) |
| DRC windows (`make drc-windows`) | record which windows the sign-off command's deck ran on | 94 of the 468 windows of 10 um (26 x 18 on the die's grid) in each draw; 3 distinct draws on release 1.4's layout (run s6's and seeds 1 and 2) cover 203 windows with 0 judged violations in every draw; 265 never drawn, 115 of them at least half over a macro and 163 in the west half (`runs/drc-windows-release-1.4.txt`); on release 1.3's layout 3 draws covered 201, on release 1.1's 46 draws covered 398 | release 1.4's layout, commit 2c2139a |
| M4 at the macro pins (`make macro-pin-spacing`) | no routed M4 closer to a macro pin than 40 nm | 1,478 side-by-side and 2,733 tip-to-tip edges under 40 nm at the 15 macros, in 86 windows, all between pins of the kit's macro abstracts, 0 on routed M4 (as on releases 1.1 and 1.3); a wire 28 nm short of a pin fails it | `runs/macro-pin-spacing-release-1.4.txt` (run q1's GDS) |

## Long buses

From `make figures` on release 1.4's layout (run q1); `doc/bus_plan.rst` gives each hop, with the hub return, the dispatch gather and the release loop stage by stage. Slack is in ps, setup at SS and hold at FF, on the flow's extracted wires.

| Bus | Bits | Stations a bit | Layers | Repeaters (most a bit) | Setup | Hold |
|---|---|---|---|---|---|---|
| feedthrough | 576 | 2 | M7 between the stations (94,060 um), M2 to M6 at the pins | 4,234 (8) | +322.1 | +11.4 |
| hub return | 265 | 2 | M2 to M7, mostly M4 and M6 | 934 (6) | +242.2 | +19.2 |
| hub request | 53 | 1 | M2 to M7, mostly M6 | 106 (2) | +187.9 | +27.2 |
| dispatch | 66 | 1 | M2 to M7, mostly M3 and M4 | 134 (4) | +249.5 | +23.6 |
| release | 81 | 1 (0 for `rel_addr[1:0]`) | M2 to M7, mostly M4 | 199 (4) | +215.1 | +18.8 |
| doorbell | 35 | 1 | M2 to M7, mostly M6 and M4 | 93 (12) | +79.0 | +20.0 |

The repeaters count the port buffers, the hold cells and the inverter behind each station flop, since the scan flops give QN only.
Between `ft_in` and station 1 the bits carry 1,327 hold cells, 534 of them port buffers with a hold-cell master, and 42 `BUFx4` port buffers: the input budget's minimum of 0 ps counts from the mean clock arrival, while station 1 captures on its late, derated clock (`doc/bus_plan.rst`).

## Documents

- `doc/interface.rst`: ports, pushbuffer and method formats, semaphores, register map with the timing of WATCH debug reads, reset, requests that meet.
- `doc/spec.rst`: units, the release-loop pipeline, the rules between units.
- `doc/design_review.rst`: the review table, with the test that covers each finding.
- `doc/flow.rst`: floorplan, pin plan, port-register regions, constraints.
- `doc/route.rst`: scan stitching, clock trees, routing and GDS.
- `doc/bus_plan.rst`: the bus plan, with the figures of release 1.4's layout (run q1).
- `doc/handoff.rst`: the hand-off views and how the top applies them.
- `runs/runs.rst`: the table of runs and a record of each.


## Derivative violet_host8

`violet_host8` is the same block at `SLOTS` = 8 with all 17 macros of the requirements: four watch ways, four channel-state macros, eight method FIFOs and the runlist.
It is a second level with its own top cell, design file (`designs/violet_host8.json`), configuration (`signoff/violet_host8.toml`) and locked limits (`signoff/violet_host8.limits.toml`).
Its design file sets the defines `VH_SLOTS` = 8 and `VH_TOP_VIOLET_HOST8`, which `rtl/vh_pkg.sv` and `rtl/violet_host.sv` read; without them the RTL is release 1.x's.
The derivative takes the parked entries of release 1.3 and the P-2 fix of release 1.4 from the same RTL; its figures below that name commits before 0883160 come from the RTL before them.
Its floorplan takes the die of its first synthesis (`frozen_die` in `flow/v8_settings.tcl`); with the parked entries its cells start at 53.3% of that core.

Closed for the derivative:

- First synthesis (`make v8-synth`, commit c65132b): 84,293 standard cells (18,650 flops) and 17 macros; cells by unit in the flow notes (Derivative violet_host8: outline).
- Outline from that count, computed as release 1.0's (`make v8-outline`): 13,459 um2 of cells with scan flops and 11,025 um2 of macros at 52% of the core; core 267.840 x 177.120 um, die 272.160 x 181.440 um (49,381 um2).
- The bench at eight slots (`signoff run signoff/violet_host8.toml --only lock,design,bench,coverage,mutants`, commit a42caa6): 12 of 12 runs pass, `dispatch_pct` 100 at the 64-cycle round trip with 2 staging beats a slot, `release_to_fetch_cycles` 10, `feedthrough_cycles` 2; 99.5% of lines and 99.6% of branches; mutants 30 of 30 and 20 of 20. The three faults, planted at eight slots, each fail their run (`make v8-bench-fault`).
- Floorplan (DR-13): arrangements A (release 1.x's) and B (scheduler-centred) placed and globally routed at the outline, at 900 MHz with scan flops, clock gates, OCV and uncertainty (runs v8a and v8b, commit c3f5e01). A was chosen: at global route it ends with setup +25.0 ps at SS and hold +9.4 ps at FF, no overflow and 255 gcell edges into the reserved quarter; B's global-route stage fails its own end checks (setup -26.7 ps, 68 pins over the slew limit, 4,915 edges into the reserve), and its hub return and dispatch gather wires are 199,747 and 81,643 um against A's 120,354 and 64,587 um. The edges E0 to E9, the bus figures, both placement pictures and both congestion maps are in the flow notes (Derivative violet_host8: floorplan; `doc/v8a_placement.png`, `doc/v8a_congestion.png`, and B's).
- The bench at eight slots with the parked entries: `signoff run signoff/violet_host8.toml --only lock,design,bench,coverage,mutants` in CI on a clean clone of b9b526b gave 12 of 12 runs passing, `dispatch_pct` 100, `release_to_fetch_cycles` 10, `feedthrough_cycles` 2, 99.6% of lines and branches, and mutants 29 of 30 and 20 of 20.
- The derivative takes the P-2 fix of release 1.4 from the same RTL. With it, `signoff run signoff/violet_host8.toml --only lock,design,bench` on the bench of commit 75a2add passed 16 of 16 items, 12 runs in 45.0 s of simulation, `park_hold`'s cases inside `dr10_park_race` at eight slots.
- CI runs the derivative's lint, its bench, coverage and mutant checks, arrangement A through timing-driven placement with its floorplan check, and the sign-off command's early run on that placed DEF, as a side of its own. At commit 2fea358 (the RTL of 2d937db) arrangement A placed at +30.7 ps with 55.7% of the core used, its floorplan check passed, and the early run passed (`make v8a-place v8a-check`, 5 threads).

Open for the derivative:

- The 12 runs took 42.3 s together at eight slots in CI at b9b526b, over the command's aim of 40 s.
- One mutant survives at eight slots: `rtl/vh_chst.sv` line 345, bit 2 of `fill_slot` held at 0. Killing it needs a load into slots 4 to 7 that waits for its bank; the bench has no such case yet.
- Arrangement A ends global route with hold +9.4 ps at FF, short of the plan's +10 ps, and its worst path, E4 (`u_sched.runnable[51]` to `group_index[5]`, +24.9 ps at SS), has not yet the margin that the plan asks for.
- The scheduler region of B is 8,157 um2, below the plan's 9,000 to 12,000 um2, since the scheduler synthesised smaller at eight slots; B was not iterated after its global-route failure.
- The derivative's timing-driven placement ends with a setup repair, which release 1.x's does not have: before it, A misses by 194.3 ps on a chain of 16 gates inside `g_slot[3]`, which comes from synthesis.
- Detailed routing, fill, GDS and a whole sign-off run of the derivative have not been run.
- The die area is not yet among the locked limits of `violet_host8`.
- The four-state reset and scan flush benches name release 1.x's top only.


## Closed and open

Closed:

- Full RTL of every unit at `SLOTS` = 6, 15 macros; frozen at ec98bc4, with the M-1 fix for release 1.1 since 7ad9a87 and the P-1 fix for release 1.3 since 0883160.
- The bench: 12 runs, every finding of the design review covered by a run (`doc/design_review.rst`), both fixed latencies, the dispatch rate, the timing of WATCH debug reads, the disable, doorbell and register races measured, and the parked-wake cases of P-1. It builds in about 2 minutes.
- Layout from synthesis to GDS as scripted stages, with a database after each, at the locked outline and with release 1.0's pins (`doc/flow.rst`, `doc/route.rst`), and an ECO stage on the routed database for the last slew violations.
- Release 1.4, commit c92baa1: the P-2 fix laid out anew from `rtl/` by release 1.3's flow with release 1.0's outline and pins; the whole sign-off command at the release bars from a clean clone, SIGNOFF PASS with nothing pending, three faults caught, record 19 of 19 (`runs/release-1.4.rst`); run s6 wrote the record (`runs/signoff-s6.rst`).
- Release 1.3, commit 56808d8: the P-1 fix laid out anew from `rtl/` with release 1.0's outline and pins; the whole sign-off command at the release bars from a clean clone, SIGNOFF PASS with nothing pending, three faults caught, record 19 of 19 (`runs/release-1.3.rst`).
- Releases 1.0 (91480f0), 1.1 (fd74b24) and 1.2 (f9cb0ea): the whole sign-off command at the release bars from a clean clone, SIGNOFF PASS (`runs/release-1.0.rst`, `runs/release-1.1.rst`, `runs/release-1.2.rst`).
- M-1: fixed in `rtl/` for release 1.1, by an ECO on release 1.0's database then, and in release 1.3's layout from `rtl/`.
- P-1: fixed in `rtl/` by the parked entries; the bench case fails on release 1.2's RTL (`make park-base`) and passes on `rtl/`; both models find it with `PARK_FIX` false and pass with the mend (`make model-fault`, `make model`).
- P-2: fixed in `rtl/` for release 1.4: a failed acquire on a full set is parked and leaves its slot also when all 8 parked entries are in use. `dr10_park_race` runs the twenty-waiter, producer and 48-waiter cases and the ninth channel parked without an entry; they fail on release 1.3's RTL (`make park-hold-held`) and pass on `rtl/`. `make model-hold` passes on both models, and the variants that keep the held slot fail it.
- The disable that meets a failing acquire, and the parked flag and parked entry after a disable: stated in the interface note and checked by `dr10_park_race`.
- The three cases that the review had left without a run (round robin within one priority, a doorbell against a `CH_PUT` write, a register write to a channel being picked): `dr6_dr10` and `regs_race`.
- Model checking of the semaphore wake protocol, with the parked entries and with the release 1.1 rule checked with the disable race let in (`make model`, outside CI; Specification, Model checking).
- The project's own checks on the routed design (table above), the bus plan of every long bus (`doc/bus_plan.rst`), and the hand-off views with the model-against-layout check (`doc/handoff.rst`).

Open:

- The starting utilisation: the outline is frozen at the RTL freeze, when its cells started at 52.2%, and the locked limits hold its die to 44,800 um2. The parked entries of release 1.3 added 4,690 cells, so release 1.4's cells start at 53.9% of the same core; a core at 52% would need a die of 45,917 um2.
- The bench's 12 runs took 59.5 s of simulation in run s6, beside 11 threads of the same run, and 48.4 s alone at 4 threads at commit 75a2add, over the sign-off command's aim of 40 s (44.7 s in run s5, before the cases of waiters beyond the parked entries, which add about 2.3 s to `dr10_park_race`); above 40 s gate simulation and mutants slow down.
- DRC coverage, a limitation: the sign-off command's drc check runs the flow's deck on 94 of the 468 windows a run, a fifth by design, and favours windows with more wires. Three draws on release 1.4's layout checked 203 windows, all passing, and 265 were never drawn: 115 of them lie at least half over a macro and 163 in the west half (`runs/drc-windows-release-1.4.txt`). No check of the project stands in for the command there. On release 1.1's layout 46 draws checked 398 windows, all passing (`runs/drc-windows.rst`).
- The kit's macro abstracts place each M4 signal pin 24 nm from the M4 supply stripe beside it, under the 40 nm of M4.S.2 and M4.S.3. 1,478 side-by-side and 2,733 tip-to-tip edges at the 15 macros lie under that, in 86 windows; no routed M4 lies that close to a macro pin (`make macro-pin-spacing`, `runs/macro-pin-spacing-release-1.4.txt`). The real macros' layouts are not known here.
- A channel parked while all 8 parked entries are in use has no entry, so a release that satisfied it before its new read does not count for it (P-2, release 1.4): if the word has moved on by that read, it parks again. No rule within the listed memories keeps every parked wake exact (`runs/park-hold.rst`). The random-traffic form of the case (96 to 512 channels, 8 semaphore words, one packet in ten an acquire) has no run here, and the bench sees which waiters hold an entry only as counts.
- `CH_STATUS` does not show a parked entry: a kept parked channel that a parked wake has reached reads blocked, parked and satisfied 0 while it still holds one. The interface note therefore asks software for the second disable every time. Its new read passes on an old release only for an acquire at `GET` with the parked acquire's address, target and operation.
- The hand-off netlists, GDS and SPEF are built files and not committed, because the requirements put committed netlists, GDS and SPEF out of scope; `doc/handoff.rst` gives their checksums.
- The latency faults name the latency run (`bench:run/test=latency`), not the latency goals: the sign-off command accepts no goal as the check that catches a fault. The patched runs print 3 and 13 cycles.
- A single disable that meets a failing acquire can leave the channel blocked with its old watch entry (the kept outcome). If software then moves GET, a release of the old semaphore wakes the channel past the acquire at the new GET. The interface note asks software to write `CH_CTRL` enable 0 a second time, which clears it; no RTL change closes it.
- Run `dr3_dr4` reports 0 watch-list reads done during its release flood at six and eight slots, so the register reads during the flood of DR-3 are not exercised.
- The exact cycle boundaries of the disable, doorbell and register races are measured with the block otherwise idle; under load they are not swept. The rule that no channel of a group is picked while a register write holds a channel of that group is read from the RTL, and no run checks it.
- The models hold two channels and one way, so only one channel is parked at a time: they never reach a parked wake that meets a channel with an entry and one without, or an entry freed while a channel without one is parked. They leave out an acquire at `GET` other than the parked one (Specification, Model checking).
- Between `ft_in` and station 1 the bits carry 1,327 hold cells, 534 of them port buffers, for the input budget's minimum of 0 ps at the mean clock arrival against the station flops' late derated clock.
- Hold at FF closes with +6.4 ps at sign-off (run s6; +8.7 ps in release 1.3), against a repair margin of 10 ps at global route.
- The inverters that synthesis puts behind the feedthrough flops. The scan flops give QN only, and the synthesis tool keeps register polarity for the whole design, with no option per module.
- The IR drop is judged with the supplies ideal at the block's own M7 pins; the top's bumps are not known here.
- The macro figures rest on the kit's abstract fakeram views with a typical corner only, so paths through them are estimates.
- The plan's skip of the way read for a release to an empty set: every release reads the ways, for timing (`doc/spec.rst`).
