Routing notes
=============

These notes cover the stages after timing-driven placement: scan stitching, the clock trees with setup and hold repair, global and detailed routing, fill and GDS.
Each stage is one Tcl file in ``flow/`` that reads the database of the stage before it, except the GDS, which ``scripts/stream_gds.py`` streams from the filled DEF.
``flow_route.mk`` holds the targets ``stitch cts groute droute route-eco fill gds``; like the Makefile they redo a stage when the content of its inputs changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``stitch``
     - ``flow/scan_stitch.tcl``
     - ``8_scan_stitch.odb``, ``scan_chains.txt``, ``8_scan_stitch_report.txt``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``9_cts.odb``, ``9_cts_report.txt``
   * - ``groute``
     - ``flow/route_global.tcl``
     - ``10_route_global.odb``, ``10_route_global_report.txt``, ``10_congestion.rpt``
   * - ``droute``
     - ``flow/route_detail.tcl``
     - ``11_route_detail.odb``, ``11_route_detail_report.txt``, ``11_route_drc.rpt``, ``11_antenna.rpt``
   * - ``route-eco``
     - ``flow/route_eco.tcl``
     - ``12_route_eco.odb``, ``12_route_eco.spef``, ``12_route_eco_report.txt``, ``12_route_eco_drc.rpt``
   * - ``fill``
     - ``flow/fill.tcl``
     - ``13_fill.odb``, ``13_fill.def``
   * - ``gds``
     - ``scripts/stream_gds.py``, ``flow/picture.tcl``
     - ``violet_host.gds``, ``route.png``

The router and the repairs run on 6 threads (``ROUTE_THREADS``).

The ECO stage on the routed database reads the routed extraction and gives each feedthrough station net over 290 ps the next stronger inverter; every other cell is locked while the resized cells are legalised, and the nets on them are routed again.
On run q1, the layout of release 1.4 (commit 2e51264), it made no inverter stronger and routed no net again: the worst of the 2,289 station nets had a slew of 225.8 ps (``12_route_eco_report.txt``).
In release 1.3 it made 2 of the 2,287 station nets' inverters INVx2 (314.9 and 314.8 ps, which the sign-off command's extraction had read at 321 and 320.1 ps against 320 ps), and routed 4 nets again with 0 violations (Layout of release 1.3, section "Runs p6 to p9"; run p9).
The figures below that name release 1.0's or release 1.1's runs come from their layout, whose ECO of release 1.1 runs as committed at f9cb0ea.

Scan chains
-----------

There is one chain for each ``scan_in`` port, 16 in all.
The clk flops are cut by x into 16 bands of equal count, west to east.
In each band the west half runs north and the east half runs south, in strips of 2.16 um that alternate in direction, so every chain starts and ends near the scan pins on the south edge.
The feedthrough flops are in the chains like any other.

- Chain 0 also takes the 86 regclk flops, which stand at the west pins. They follow the clk part behind one lockup latch (``DLLx1_ASAP7_75t_R``, clocked by clk and open while clk is low), so chain 0 has 86 fewer clk flops.
- The first stage of each synchroniser (``u_regs.*sync*``, ``u_reset_*``) stands just ahead of its second stage. No chain ends on a first stage, and a first stage feeds no flop outside its synchroniser.
- ``scan_in[i]`` reaches the first SI of chain i through an ``AND2`` with ``scan_en`` (``scan_in_gate_i``). The last QN reaches the buffer at ``scan_out[i]``, which a tie cell drove before, through another (``scan_out_gate_i``). ``SDFH`` has only QN, so the chains invert at every flop.
- In func ``scan_en`` is 0, so the gates hold every SI at the chain's head and every ``scan_out`` at 0, as the RTL ties it. The scan ports then carry no timing path in func, and need no multicycle path there.
- ``scan_en`` already has a buffer tree from placement. The stage repairs slew and load again with the ``scan_en`` net included.
- ``scan_chains.txt`` lists every element as ``chain position instance clock``.

Floorplan
---------

The macro pins are 24 nm squares on M4, whose centres lie 12 nm above a multiple of 48 nm in the macro. The M4 tracks lie at 12 nm plus a multiple of 48 nm.
``flow/floorplan.tcl`` rounds the core margin up to 2.16 um and the core height to a multiple of 2.16 um, the least length of whole rows (0.27 um) and whole M4 pitches. The macro rows along the north and south edges then stand flush with the core and on the tracks.
It then moves each other macro in y, towards the middle of the die, until its M4 pins lie on tracks (the FIFOs by 40 nm, the runlist by 24 nm in the run below).
Each FIFO's west edge, where its pins lie, stands 3 nm east of an M5 track, so that no M5 track crosses the pins. With a FIFO column 7 nm east of an M5 track, 615 router violations were left at its pins. The die is 259.200 x 172.800 um.

The stitch stage also removes the part-density blockages of the macro pin channels.
They keep room for hold cells during placement, and from here on the hold cells need that room.
Fixed end caps lie under them, which the placement check counts as a fault once the cells are legalised.

Clock trees
-----------

- The macros' clock pins are taken off the clock net before the tree is built, because the tree builder would give them a tree of their own that arrives apart from the registers. The stage finds the clock net from the source of clock ``clk`` in the constraints, through any buffer on it, names each macro clock pin in its log (21 pins on the 15 macros: ``wclk`` and ``rclk`` on each FIFO, ``clk`` on the others) and stops if a macro has none.
- The clock ports get no port buffer. The port-buffer stage leaves out every port that the constraints name as a clock source, because a buffer there stands ahead of the tree's root, where its delay is derated on every port path.
- The tree uses LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``, with a ``BUFx16f`` root. Its skew is bounded at 30 ps, the most by which a port register may stand off the mean arrival. That bound is an option of the tree builder's own, so it lives in ``tools/cts_hook.tcl``.
- Clock trunks route on M4 to M7 and are estimated with the M5 values (19 ohm/um, against the platform's 51 ohm/um for clock wires).
- After the tree each macro gets a buffer of its own beside its clock pins. It is a copy of the nearest leaf buffer that no clock gate feeds, on that buffer's input net, so the macro is clocked as the registers of that leaf are. A direct wire from the leaf net to a watch way's clock pin, 74 um long, had arrived 140 ps after the registers.
- ``::clock_tree_built`` is then set and the SDC is read again, so that the port budgets count from the mean register arrival.

Repair at two corners
---------------------

SS times setup and FF times hold, both in one session.
The macros have one Liberty view, which serves both corners. The timer reads a library only once under one name, so the FF corner reads a copy with the library renamed (``views/NAME_ff.lib``, made by ``flow_route.mk``).

- The kit's FF view of the RVT ``XOR2`` and ``XNOR2`` cells has timing arcs that its SS view lacks, so the two corners cannot time them in one session. Synthesis and ``dont_use_cells`` in ``flow/settings.tcl`` bar them, and the CTS stage stops if one is left.
- Repairs use RVT and SLVT cells and the RVT hold cells ``HB1xp67`` to ``HB4xp67``. The settings bar these with the pattern ``*xp*``, and a hook frees them. One ``HB4xp67`` gives 68 ps at SS. With ``BUFx2`` alone, the ``ft_in`` hold cells filled the station 1 fence, and 264 ``hub_rsp`` inputs stayed 58 ps short of hold.
- ``func.sdc`` and ``shift.sdc`` give the scan ports the shift budget of 3 ns. In ``shift.sdc``, ``scan_out[0]`` counts from regclk, since chain 0 ends on the regclk flops, so that its hold check is not cut by the regclk-to-clk exception.
- Setup repair runs first, then hold repair with a margin of 5 ps, then detailed placement. At global route the same repair runs again on the routed estimates, after a repair of slew and load, with a hold margin of 10 ps, and the changed nets are routed again. Extraction after detailed routing had read a watch way's ``wd_in`` pin 7 ps worse than the global-route estimate, and a margin of 5 ps left a -1.6 ps hold miss at FF.
- Each of the two stages then adds the mode ``shift`` with scenes of its own at both corners (``shift_ss``, ``shift_ff``), reads ``shift.sdc`` there, and repairs hold once more. The first mode is named ``func`` before ``func.sdc`` is read, so that func keeps its constraints and scenes; the reports and the end checks cover both modes.
- ``shift.sdc`` times clk and regclk together for the lockup latch. The chains cross between the clocks only from clk to regclk, through the latch. ``shift.sdc`` cuts hold from regclk to clk, where no chain link runs and the D pins do not capture. The latch's checks stay. Without that cut, shift hold failed by 106 ps on regclk-to-clk paths. The stitch stage runs the chain check, which fails a chain that breaks this order.
- ``scan_en`` is timed in shift, as an input with the scan budget. Its nets then meet the slew limits in shift, so the tree stage repairs slew and load after the shift hold repair (one pin was over its slew limit without it).
- At global route the shift hold repair is followed by a repair of slew and load. Without it, 4 pins were over their slew limit at the end of the stage.

Routing
-------

- Signals route on M2 to M7, as ``flow/settings.tcl`` says, and clock trunks on M4 to M7. M1 holds only the pins and rails.
- The nets between the feedthrough stations (from each station 1 flop through its inverter to the station 2 flop, ``flow/feedthrough_nets.tcl``) route on M6 and M7 only, and first, each bounded by the die's height. Nets behind the repair buffers keep the range. The pins lie on M7 on the same tracks, so each bit runs straight down one M7 track.
- Global routing holds back a quarter of the tracks of each layer for the detailed router, as the platform does. It stops with an error when a gcell edge lacks tracks. ``10_congestion.rpt`` lists the edges that use part of the reserve, and the report gives their count.
- Detailed routing reports its violations in ``11_route_drc.rpt``, and the antenna check follows. When violations are left, a second pass keeps the sound wires and routes the rest on another seed. In one run the first pass swung between two layouts of one FIFO's pin neighbourhood and ended on 2 end-of-line keep-out violations on M5; the second pass cleared them. ASAP7 has no antenna rules in its LEF, so that check finds nothing by construction.
- The database is written before extraction. Extraction refuses a layout with shorts, so on a route with a short the report says that timing on extracted wires was not checked. Otherwise func and shift are both timed on the extracted wires, which ``11_route_detail.spef`` keeps.
- Fill uses the ``FILLER`` and ``FILLERxp5`` cells of all three threshold voltages, since the rows of LVT cells need their own.

GDS
---

``scripts/stream_gds.py`` reads the filled DEF with the platform's KLayout technology file and its layer map.
The LEF files are given with full paths, because the technology file names them relative to the DEF's folder and a DEF read from elsewhere loses its vias without an error.
The LEF views of the cells are then replaced by the cells' GDS, and the cells stay instances.
The platform has no layout for any of the four macros (``fakeram*`` and ``fakeregfile_128x64``), so they remain empty cells, which the pattern ``fake.*`` allows.
Any other cell without a layout stops the script.

Strict mode
-----------

The layout command of ``tools/tools.mk`` runs every stage with ``--no-guess``.
The stages name their end checks and their allowances through hooks in ``tools/``, since these are the router's own commands.

- ``tools/stitch_hook.tcl``: the stitch stage checks placement, clocks, constraints and setup. Clocks are still ideal there. Hold waits for the tree stage, which repairs it. The limits wait too: the pulse-width check reads an ideal clock as a low phase of -144 ps on every flop.
- ``tools/timing_hook.tcl``: the tree, global-route and detailed-route stages check placement or routing, router violations, clocks, setup, hold and limits. Four allowances are stated there, each with its reason.

  - The end checks run the constraint check, which names no scene. Its constraints are the same at SS and FF.
  - ``reg_addr[1:0]`` and ``rel_addr[1:0]`` are byte address bits, unread by design. With no loads, the four ports count as unconstrained endpoints once the tree is built. The check of timed ends is off. The constraint check's message is allowed only with the count 4 and the first name ``reg_addr[0]``, so any other unconstrained endpoint still stops the stage.
  - The kit's LEF gives M5 and Pad density limits, which no step of the router holds. This flow has no metal fill, so density is not checked.
  - The kit's LEF has no antenna rules, so the antenna check is off.

- ``tools/cts_hook.tcl``: the tree builder's skew bound, and the freeing of the ``HB*xp67`` hold cells.
- ``flow_route.mk`` counts the hooks in the stamps of the stages that source them. It removes a stage's database when the stage fails, since the database is written before the end checks.

Run s1
------

Run s1 is ``make signoff`` on commit ec98bc4, 6 threads for the layout stages, in ``build/flow``.
It rebuilt every stage whose inputs had changed since the run before, which was every stage from synthesis on.
Run rt, the first routed run, is kept in ``runs/route-rt.rst``.

.. list-table::
   :header-rows: 1

   * - After
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Notes
   * - stitching (ideal clocks)
     - 4.5
     - 30.0
     - not timed
     - 16 chains of 1,011 to 1,014 elements, 1 lockup latch
   * - tree and repair
     - 33.4
     - 18.1
     - 6.1
     - estimated wires; shift hold +18.1 ps at SS and +6.1 ps at FF
   * - global route
     - 1.6
     - 13.6
     - -1.8
     - wires from the routes; 119 gcell edges use 129 tracks of the reserve, none short
   * - repair at global route
     - 40.1
     - 25.1
     - 10.1
     - 44 port buffers put back; shift hold +25.1 ps at SS and +10.1 ps at FF
   * - detailed route
     - 43.8
     - 19.4
     - 5.4
     - extracted wires; 0 router violations, no short; shift hold +19.4 ps at SS and +7.1 ps at FF

The figures are the flow's own timing, in one session with SS and FF loaded.
The sign-off command's figures for the same layout are in ``runs/signoff-s1.rst``.

Run s2
------

Run s2 is ``make signoff`` on commit 1c6335d from a clean checkout, 6 threads for the layout stages.
Its layout has the clock ports without port buffers, the macro clock pins on the register tree, the port-register regions, the feedthrough on M7 and ``scan_en`` timed in shift.
Trial run f4 (``runs/closure-trials.rst``) had built the same layout: the placed and filled DEF, the SPEF and the GDS were equal byte for byte.

.. list-table::
   :header-rows: 1

   * - After
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Notes
   * - stitching (ideal clocks)
     - 15.3
     - 30.3
     - not timed
     - 16 chains of 1,011 to 1,014 elements, 1 lockup latch; the chain check passes
   * - tree and repair
     - 34.2
     - 19.0
     - 5.4
     - estimated wires; 15 of 15 macros, 21 clock pins, on the register tree; shift hold +20.1 ps at SS and +6.7 ps at FF
   * - global route
     - 5.3
     - 19.0
     - -6.1
     - wires from the routes; 573 gcell edges use 818 tracks of the reserve, none short
   * - repair at global route
     - 33.4
     - 26.4
     - 10.0
     - 28 port buffers put back; shift hold +26.4 ps at SS and +10.0 ps at FF
   * - detailed route
     - 39.6
     - 22.4
     - 9.1
     - extracted wires; 0 router violations, no short; shift hold +22.4 ps at SS and +9.1 ps at FF

The sign-off command's figures for this layout are in ``runs/signoff-s2.rst``.

.. image:: route.png

The picture is the routed layout of run q1, the layout of release 1.4, reduced by ``make doc/route.png``.

.. image:: congestion.png

The congestion map shows the gcell edges that use part of the reserved quarter of their tracks after the repairs at global route of run q1 (``10_congestion.rpt``), in orange for one track and red for two or more, over the macros in grey.
``make doc/congestion.png`` draws it with ``scripts/congestion_map.py``.
669 edges use the reserve, 6 tracks at most (run s2: 546 edges, 6 tracks; run s1: 79 edges, 2 tracks).
In run s2 most lay in the west port region, where 491 port registers, their port buffers and hold cells and the 440 west pins share 9 um by 40 um, and around the runlist, at its pin edge.
The router left no violation there.

ECO of release 1.1
------------------

Release 1.1 adds the M-1 fix to release 1.0's routed database (stage 11 of the base flow) as new gates, and changes nothing else.
In release 1.0, ``satisfied[i]`` takes ``~reset & ((satisfied[i] & ~load_hit[i] & ~ctrl_clear_hit[i]) | wake_hit[i])``.
The fix lets a wake set it only for a blocked channel that is not being disabled, so the new D input is the old one ANDed with ``~ctrl_clear_hit[i] & (blocked[i] | (satisfied[i] & ~load_hit[i]))``.

The routed netlist keeps no names for ``ctrl_clear_hit`` or ``load_hit``.
``scripts/eco_plan.py`` finds them by value.
It simulates the fan-in cone of each flop's D input on random register values, 8,192 patterns for ``ctrl_clear_hit`` (its 13 registers in every combination) and 32,768 for ``load_hit``.
``ctrl_clear_hit[i]`` must equal ``ctrl_pending & op_active & op_ctrl & ~ctrl_write_enable & (ctrl_write_chid == i)``.
``load_hit[i]`` must equal the D input of ``resident[i]`` with ``resident[i]`` at 0 out of reset.
Where no single net carries ``~load_hit[i]``, a net for ``satisfied[i] & ~load_hit[i]`` serves, and for 7 flops two nets whose OR gives it.
The script then simulates the new gates against the formula and stops on any difference.
The proof is the equivalence check: eqcheck finds the routed netlist after the ECO equal to ``rtl/`` (``make equiv`` with ``EQUIV_RTL`` and ``EQUIV_SYNTH`` as the Makefile's ``signoff`` target sets them, 33 s).

``flow/eco.tcl`` is the stage.
It writes the start database as ``11_route_detail.def`` for the sign-off command's frozen check, then adds the gates of the plan on their flops' places.
Every start cell is locked while ``detailed_placement`` legalises the new ones.
The wires of each existing net whose pins changed are destroyed, and the incremental global route and the detailed router route those nets and the new ones.
The stage has no timing repair, since the new paths meet setup by 66.6 ps and hold by 32.9 ps.

These figures come from run e1, ``make gds`` on commit acaf988 at 6 threads (``13_eco_report.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added
     - 
     - 1,561: 512 AND3x1, 406 NAND2x1, 106 OAI21x1, 7 NOR2x1, 530 INVx1, all RVT
   * - cells moved, resized or removed
     - 
     - 0
   * - existing nets rerouted
     - 
     - 2,156 whose pins changed and whose wires the stage destroyed, and 146 that the router moved; with the 1,561 new nets the sign-off command's frozen check counts 3,863 rerouted nets (run s3; Nets that the ECO rerouted)
   * - router violations
     - 0
     - 0
   * - ``satisfied`` D inputs, setup at SS (ps)
     - 108.8
     - 66.6
   * - ``satisfied`` D inputs, hold at FF (ps)
     - 41.7
     - 32.9
   * - design, setup at SS (ps)
     - 39.6
     - 34.1
   * - design, hold at FF (ps)
     - 9.1
     - 9.1

The sign-off command (run s3) found the design's worst slack unchanged from release 1.0: +48.3 ps setup at SS and +8.5 ps hold at FF, on its own extraction with derates.
The slack figures in the table are the flow's own, on its extraction (``rcx_patterns.rules``), before any derate.
Each new gate lies within 1.19 um of its flop (median 0.43 um).
The 512 ``satisfied`` flops, and so the new cells, spread over x = 182 to 249 um and y = 12 to 125 um, inside the scheduler's mass (5% to 95% of ``u_sched``'s 30,396 cells lie in x = 176 to 250 um and y = 17 to 124 um).

Nets that the ECO rerouted
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_reroutes.py`` reads the routed DEF before the ECO (``11_route_detail.def``), the routed DEF after it and the plan.
It counts a net as rerouted when its wires, vias or patches differ on any layer, with touching wires on one track joined; on this layout its count equals the sign-off command's ``nets_rerouted``.
It sorts the nets that are neither new nor given or freed of a pin into clock (``USE CLOCK``), feedthrough (the nets from ``ft_in`` through repeaters to station 1, between the stations and from station 2 to ``ft_out``), scan (nets whose every load is a scan pin, here the ``scan_en`` tree), supply and other signal.
It stops on a line that it cannot read and on a net that only one DEF holds and the plan does not make.
The figures below are its output on run e1's layout, the DEFs of release 1.1 (sha256 ``68caa687`` before, ``f8410a43`` filled); the DEF written from ``13_eco.odb`` (``dedfddae``) gives the same output as the filled DEF.

The stage's figure of 3,205 touched nets holds 1,049 new nets.
The stage looks each net up when a gate connects to it, and a new net that a later gate of the same flop reads is found then.
The existing nets whose pins changed are 2,156: the nets that the new gates read and the 512 nets that the flops' D pins left.
Only these lost their wires.

.. list-table::
   :header-rows: 1

   * - Rerouted nets (run e1's layout)
     - Nets
   * - new nets
     - 1,561 (1,049 read by a later gate, 512 ``eco_m1_N_d`` at the D pins)
   * - existing nets given or freed of a pin
     - 2,156
   * - other existing nets
     - 146
   * - total, the sign-off command's ``nets_rerouted`` (run s4)
     - 3,863

So the 658 nets between 3,205 and 3,863 are the 512 ``eco_m1_N_d`` nets, which the stage's figure leaves out, and the 146 other nets.
A rerun of the stage's Tcl at 4 threads, with the routes and guides also written after the incremental global route, shows where the 146 come from; its routed DEF equals run e1's byte for byte (``dedfddae``).

- After the incremental global route, only the 2,156 nets had lost wires, and no other net had new guides. The global route logged 3,717 nets, the 2,156 and the 1,561 new ones.
- So the detailed router moved all 146. It loads the wires already in the design and may move them to make way.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Off their layer range in release 1.0
     - Around ``u_ft._1453_``
     - Made way near the new cells
     - One patch
   * - clock
     - 1
     - 0
     - 0
     - 1
     - 0
   * - feedthrough
     - 16
     - 7
     - 9
     - 0
     - 0
   * - scan (``scan_en`` tree)
     - 8
     - 0
     - 0
     - 7
     - 1
   * - other signal
     - 121
     - 1
     - 0
     - 117
     - 3
   * - supply
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 146
     - 8
     - 9
     - 125
     - 4

- Off their layer range: the station nets route on M6 and M7 (``set_net_routing``). In release 1.0, 48 of the 2,268 missed that range by 0.011 to 0.345 um of wire; after the ECO 42 miss it (``report_net_routing``). ``u_ft._1152_``, ``u_ft._1230_``, ``u_ft._1255_``, ``u_ft._1413_``, ``u_ft._1430_`` and ``u_ft._1444_`` were routed anew onto M6 and M7, and ``u_ft._1444_`` pushed ``net12460`` (feedthrough) and ``u_sched._12868_`` aside. The same detailed route on release 1.0's database without the new gates changes exactly these 8 nets, to the same wires. They do not follow from the new gates: any detailed route on release 1.0's database moves them.
- Around ``u_ft._1453_``: this station net also missed its range, and in the ECO's route it came onto M6 and M7. Eight feedthrough nets beside it moved. The changes of the nine lie at x = 230.2 to 231.5 um and y = 89.9 to 164.9 um, 0.01 to 39.6 um from the nearest new cell, most of them at y = 134.4 to 134.9 um, 15 um from it. The eight: ``u_ft._1022_``, ``u_ft._1389_``, ``u_ft._1405_``, ``u_ft._1421_``, ``net3839``, ``net3845``, ``net3847`` and ``net3849``. The only net of the ECO that added a shape within 0.1 um of their removed ones is ``u_sched._14343_``, beside ``net3845``. ``net3847`` now misses its range by 0.057 um.
- Made way: for each of the 125 nets, a new net or a net given a pin added a shape within 0.1 um of a removed one. Every changed shape lies within 4.0 um of a new cell (the farthest shape of a net at a median of 0.43 um), each net kept a median of 92% of its shapes, and the changes lie on M1 to M6, none on M7.
- One patch: ``net12024`` (scan), ``net8334``, ``u_sched._01679_`` and ``u_sched._16082_`` gained or lost one 18 x 18 nm metal patch on M2 or M3, within 2.0 um of a new cell.

Old and new wires of five of them (run e1's layout):

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.0
     - Release 1.1
     - Nearest new cell
   * - ``u_ft._1430_`` (feedthrough, layer range)
     - M7 at x = 193.488 um, y = 122.77 to 163.92 um; 0.025 um of wire off M6 and M7
     - M7 at x = 192.720 um, y = 122.77 to 164.88 um, new M5 and M6 ends; on M6 and M7; 4% of its shapes kept
     - 9.0 um
   * - ``u_ft._1444_`` (feedthrough, layer range)
     - M7 at x = 183.312 and 183.184 um; 0.043 um off M6 and M7
     - M7 at x = 184.080 and 182.992 um; on M6 and M7; 7% kept
     - 0.09 um
   * - ``clknet_leaf_264_clk`` (clock, made way)
     - via into a flop's clock pin at (245.511, 92.763) um, M2 on y = 92.763 um
     - via at (245.538, 92.799) um, M2 on the next track, y = 92.799 um; M1 to M3 changed, 98% kept
     - 0.10 um, ``eco_m1_212_d_cell``
   * - ``net12021`` (scan, made way)
     - vias into two ``SE`` pins at (209.583, 45.783) and (210.249, 43.929) um
     - one pin entered 108 nm lower, at (210.249, 43.821) um, the other through a new M3 jog from y = 45.783 to 45.855 um; M1 to M3 changed, 92% kept
     - 0.08 um
   * - ``u_sched._08621_`` (signal, made way)
     - M2 from x = 203.823 to 204.363 um on y = 118.449 um into its pin
     - M2 to x = 204.345 um, an M3 jog to y = 118.413 um and a new via into the pin; 33% kept
     - 0.62 um

Layers that the ECO left unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill stage adds filler cells and no metal fill, and leaves every wire as the ECO routed it, so ``14_fill.def`` against ``11_route_detail.def`` gives the same figures as the ECO's routed DEF.
Nets changed counts the nets whose shapes on the layer differ (``scripts/eco_reroutes.py``, run e1's layout); a via counts on its cut layer and on both metals.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets with wires in release 1.0
     - Nets changed
     - Of them the 146 others
     - In ``[frozen]``
   * - M1, V1
     - 95,382
     - 3,762
     - 45
     - no
   * - M2
     - 95,400
     - 3,848
     - 131
     - no
   * - V2, M3
     - 87,335
     - 3,493, 3,508
     - 123, 135
     - no
   * - V3, M4
     - 35,860
     - 1,428, 1,431
     - 82, 85
     - no
   * - V4, M5
     - 17,341
     - 348
     - 31
     - no
   * - V5, M6
     - 11,705
     - 99, 100
     - 17, 18
     - no
   * - V6
     - 6,929
     - 21
     - 13
     - yes, with ``except``
   * - M7
     - 6,929
     - 23
     - 15
     - yes, with ``except``
   * - V7, M8, V8, M9, V9
     - 0
     - 0
     - 0
     - yes

The supply nets carry the same wires in both.
V0 and Pad hold no wire either; they are left out of the list.

``[frozen]`` in ``signoff/violet_host.toml`` now lists ``layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]``.
On V6 and M7 the router moved 23 nets, which ``except`` names: the 8 nets given a pin that reach M7 and the 15 feedthrough nets above.
Any other change of a wire or via on those layers, or any wire above M7, fails the check.

- ``signoff run signoff/violet_host.toml -D layout=14_fill -D synth=eco-synth --only frozen -j 4 -v`` with the sign-off configuration of commit 554de00 and this table: frozen PASS, 14 of 14 items, 172 s, ``figures: cells_added=1561 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3863``; the notes say that ``except`` allows 21 changes on V6 and 23 on M7.
- The same with M6 added to the list: frozen FAIL, ``layer/M6: 78 changes``, first ``net12997 (VIA56 new at 239.916 102.608)``.

The worst setup path
~~~~~~~~~~~~~~~~~~~~

The flow's setup figure at SS fell from +39.6 ps (stage 11) to +34.1 ps (stage 13), both in run e1, on one endpoint, ``u_sched.group_index[60]$_DFF_P_/D``.

- Stage 11: the path starts at ``u_sched.runnable[408]``, passes ``u_sched._27559_`` (AND5), 17 gates of ``u_sched.g_group[12].u_pick`` and ``remap15678``, and ends at ``group_index[60]``.
- Stage 13: the worst path to that endpoint starts at ``u_sched.blocked[408]`` and joins the same gates at ``u_sched._27559_``.
- The ECO touched it: ``blocked[408]``'s output net ``u_sched._01433_`` took the B input of the new gate ``eco_m1_408_keep_cell`` (OAI21) and was rerouted. No new gate lies on the path.
- On that net the flop's output now drives 7 pins and 5.79 fF in 95.4 ps, and the path reaches ``u_sched._27559_/Y`` at 437.6 ps against 432.0 ps through ``runnable[408]`` before. The gates after it keep their delays within 0.1 ps.

The sign-off command's timing reports list the worst 5 paths of each group, and this endpoint is not among them.
Its table of endpoint slacks (func at SS, the worst path to each endpoint) gives:

.. list-table::
   :header-rows: 1

   * - Endpoint ``u_sched.group_index[60]$_DFF_P_/D``, setup at SS
     - Release 1.0's layout
     - Release 1.1's layout
   * - flow, own extraction, no derate (ps)
     - +39.6 from ``runnable[408]`` (stage 11 of run e1)
     - +34.1 from ``blocked[408]`` (run e1)
   * - sign-off command, worst slack of the endpoint (ps)
     - +63.4 from ``runnable[408]``
     - +58.2 from ``blocked[408]`` (run s4)
   * - sign-off command, design's worst setup (ps)
     - +48.3
     - +48.3 (run s4)

The release 1.0 column of the sign-off command comes from ``signoff run signoff/violet_host.toml -D layout=12_fill --only slack -j 4`` with the configuration of commit 554de00, on release 1.0's filled DEF (sha256 ``14913c6a``): slack PASS, 36 of 36 items, 477 s, worst hold +8.5 ps at FF as in run s4.
The design's worst setup path is ``g_slot[3].u_slot.put[1]`` to ``g_slot[3].u_slot.available[23]`` in both.

Open points
-----------

- The FIFO pins route clean with their west edge 3 nm east of an M5 track. Other offsets have been tried only once each (7 nm: 615 violations).
- The 1,152 inverters behind the feedthrough flops stay, because the scan flops give QN only.
- The west port region is the most crowded place of the die after global route (6 tracks into the reserve at most). It routes clean; a deeper region would trade pin distance for room.
- Between ``ft_in`` and station 1 each bit carries one or two hold cells beside its port buffer (1,327 in run q1, the layout of release 1.4; 1,685 in release 1.3, run p9; one to three, 1,667, in run s2). They serve the input budget's minimum of 0 ps, counted from the mean clock arrival, against the late derated clock of the station flops (Bus plan).
