Flow notes
==========

These notes say how the floorplan, the pin plan and the constraints were derived.
The design has ``SLOTS`` = 6.
Unless a figure names another run, it comes from run s2, the layout that ``make signoff`` builds from a clean checkout at 6 threads (``runs/runs.rst``).
Figures before routing are estimates, and the macros have typical views only.

Stages
------

Each stage is one Tcl file in ``flow/`` and restarts from the database of the stage before it.
The Makefile redoes a stage when the content of its inputs changes, by a hash stamp beside its output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output in ``build/flow/``
   * - synthesis at SS
     - ``tools/synth.tcl``
     - ``1_synth.v``, ``cells_by_unit.txt``
   * - floorplan, macros, pins, fences
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, ``2_floorplan.def``, ``feedthrough_pin_order.txt``
   * - taps
     - ``flow/tap.tcl``
     - ``3_tap.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``4_pdn.odb``
   * - scan flop swap
     - ``flow/scan_swap.tcl``
     - ``5_scan_swap.odb``
   * - global placement
     - ``flow/place.tcl``
     - ``6_place.odb``
   * - timing-driven placement
     - ``flow/timing_place.tcl``
     - ``7_timing_place.odb``, ``7_timing_place.def``
   * - report and picture
     - ``flow/report.tcl``, ``flow/picture.tcl``
     - ``place_report.txt``, ``place.png``

The stages after placement (scan stitching, clock trees, routing, fill, GDS) are in the routing notes.
``make check`` runs the checks in ``scripts/`` and their tests.

Release 1.3: the layout from rtl/
---------------------------------

Release 1.3 is laid out from ``rtl/``, which carries the parked entries (``u_park``), by the stages above and those of the routing notes.
The outline, the pins and the floorplan stay those of release 1.0:

- The die is the outline frozen at the RTL freeze, 259.20 x 172.80 um (``frozen_die`` in ``flow/settings.tcl``), which the locked limits hold. At 52% the present netlist (12,686 um2 of cells with scan, 10,463 um2 of macros) would give 262.44 x 174.96 um, so the core starts at 53.9%; the freeze's cells (11,938 um2) gave 52.2%. ``scripts/check_floorplan.py`` holds the die to the frozen outline and the freeze's cells to 52%.
- Every pin but the feedthrough's stands where release 1.0's pin placer put it: ``flow/pin_plan.txt`` lists the 620 shapes, and the floorplan draws them by odb. ``scripts/pin_plan.py`` wrote the plan from release 1.2's hand-off LEF (commit f9cb0ea). The feedthrough pins follow their own rule as before. The rebuilt LEF and the feedthrough pin order equal release 1.2's byte for byte.
- Timing-driven placement ends with a setup repair. Without it the watch compare (``u_watch.read_value`` to the valid bits) placed at -78.5 ps, and the stitch stage stops on any setup miss (``runs/layout-r13.rst``).

The ECO of release 1.1 (``eco.mk``, ``flow/eco.tcl``, ``scripts/eco_plan.py``, ``scripts/eco_reroutes.py``, ``eco/``) is outside the build and CI since release 1.3; it runs as committed at f9cb0ea, release 1.2, whose ``make signoff`` rebuilt release 1.0's database from 91480f0 with its four sha256 sums asserted.

``make gds`` runs every stage to the GDS.
``make early`` runs the sign-off command's early checks on the placed DEF.

Outline
-------

The die is 1.5 times as wide as tall.
The core lies 2.16 um inside the die, the settings' 0.54 um rounded up to whole rows and M4 pitches, so that only the M7 straps reach the die's edge and the supply pins stay on M7.
The core is sized so that the synthesised cells and the macros fill 52% of it.
Each flop counts at the size of its scan twin (``SDFHx1`` is 0.27 um wider than ``DFFHQNx1``), since the twins replace the flops after the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 76,378 (16,195 flops)
   * - cell area with scan
     - 11,938 um2 (10,757 um2 before the scan swap)
   * - macro area (15 macros)
     - 10,463 um2
   * - core
     - 254.880 x 168.480 um (42,942 um2)
   * - die
     - 259.200 x 172.800 um (44,790 um2)

The figures come from the floorplan stage at commit 8f30bd6 (``2_floorplan.log``).
The planned 50,000 cells was an estimate.
The scheduler (``u_sched``) and the six slots (``u_slot``) are the largest units.
``cells_by_unit.txt`` gives the count of every unit.

Macros
------

The watch ways sit in one row along the north edge and the channel-state macros in one row along the south edge, both from the west edge.
Each row holds two mirrored pairs.
The first macro of a pair is flipped (MY) so that its pins face east, and the second faces west, so both pin edges face the channel between them.
The two pairs stand back to back with 2 um between them.

A pin channel must hold about five hold buffers for each macro input (50 ps of hold plus the 10% derate), at half density.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Height (um)
     - Buffer room (um)
     - Channel (um)
   * - ``fakeram_256x128``
     - 139
     - 84.0
     - 1.2
     - 6 a macro, 12 a pair
   * - ``fakeram_256x64``
     - 75
     - 42.0
     - 1.3
     - 6 a macro, 12 a pair
   * - ``fakeregfile_128x64``
     - 146
     - 33.6
     - 3.2
     - 6
   * - ``fakeram7_256x32``
     - 43
     - 42.0
     - 0.8
     - 6

The buffer room is inputs x 5 x 0.073 um2 (``BUFx2_ASAP7_75t_R``) over the macro's height at 50% density.
It is below 6 um for every macro, so the floor of 6 um sets the channels.
The floor leaves room for the M4 pin escapes and for row pieces that take a tap.
Every macro has a hard keep-out of 1 um, and its channel is a placement blockage held at 50% density, which keeps half of it free for the hold buffers.

The runlist stands east of the two rows, midway between them, with its pins west towards the scheduler.
The six FIFOs stand in two rows of three, centred on the west edge of the feedthrough span (x = 165.3 um), each with its pin channel on its west side.
The runlist cannot stand between the rows, because the gap between them (40.5 um) is less than its height plus keep-outs.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - west
     - ``clk``, ``regclk``, ``rst_n``, hub, doorbell, register port
     - 40 um centred between the macro rows
   * - north
     - release bus
     - just east of the watch row
   * - north
     - ``ft_in``
     - over the east third
   * - south
     - ``ft_out``
     - under ``ft_in``, bit for bit
   * - south
     - scan
     - between the channel-state row and the feedthrough
   * - east
     - dispatch
     - 40 um centred on the east edge

The feedthrough pins lie on M7, the layer that their wires take between the stations.
``ft_in[i]`` and ``ft_out[i]`` share one M7 track.
The pins take every second M7 track (0.128 um) from bit 0 in the west, and skip the tracks that lie within the M7 spacing of a supply strap pair (1.31 um in every 8.64 um).
576 bits then need 85.8 um, from x = 165.328 um to 251.088 um, so the span is the east 36% of the core (91.8 um) in place of the east third (85.0 um).
The power-grid stage stops if a strap lies within spacing of a feedthrough pin.
``feedthrough_pin_order.txt`` lists the x position of every bit, and the hand-off notes give the pin order for both neighbours.
The other pins go on M4 and M6 (west, east) and M5 and M7 (north, south).

Port registers
--------------

Every budgeted input lands on a register at its pins, and every budgeted output leaves from one.
``flow/floorplan.tcl`` finds these registers by walking from the ports to the nearest register pins (the fan-out of each input to its first registers, the fan-in of each output to its last), so a skid buffer's registers and a queue's entries count too.
Each interface group gets an inclusive region at its edge: its registers must stay inside, and other cells may share it, so that the port buffers and hold cells can stand beside them.
A region runs along its pins, 2 um beyond the outer ones, and is deep enough for its registers at 50% density, in whole rows on the north edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Area (um2)
     - Box (um)
     - Depth (um)
   * - ``release_port``, north
     - 79: the release port flops of ``u_watch`` (``port_valid``, ``port_addr``, ``port_value``)
     - 28.8
     - x 97.04 to 142.75, y 169.29 to 170.64
     - 1.35
   * - ``west_ports``, west
     - 491: the hub return input stage (``u_hub.port_valid``, ``port_tag``, ``port_data``), the hub request skid buffer (``hub_req_valid``, ``hub_req_addr``, ``hub_req_tag``, ``buffer_full``, ``spare_*``), the doorbell queue (``u_db``), the register port flops (``u_regs.port_*``, ``rdata_flop``, ``err_flop``, ``ack``) and the two reset synchroniser outputs that gate ``db_ready`` and ``reg_rdata``
     - 179.0
     - x 2.16 to 11.07, y 45.16 to 85.64
     - 8.91
   * - ``dispatch_port``, east
     - 130: the dispatch skid buffer (``u_disp.disp_valid``, ``disp_data``, ``buffer_full``, ``spare_data``)
     - 47.4
     - x 245.43 to 257.04, y 64.44 to 72.67
     - 11.61

The west region fills the whole gap between the two macro rows, because the four west interfaces share the west pin span.
The pin placer of release 1.0 packed the dispatch pins into 4.2 um (y = 66.4 to 70.7 um) of their 40 um range, and the pin plan keeps them there, so their region is 8.2 um long and deeper than long.
``make figures`` reports the largest distance from a pin to its register for each interface and fails beyond the reach of the region (50 um north, 52 um west, 25 um east).
In run s2 the largest distances are 45.5 um (release), 27.3 um (hub request), 29.9 um (hub return), 24.8 um (doorbell), 32.4 um (register port) and 17.7 um (dispatch).
In run s1, before the regions, they were 96.7, 142.1, 108.1, 236.1, 62.4 and 147.9 um.

Where the units sit
-------------------

The east 36% of the core (x > 165.3 um), under the feedthrough, holds 43,448 of the 94,863 placed logic cells.
The scheduler makes most of it: 29,978 of the 30,720 cells of ``u_sched`` lie there (median x = 219.5 um).
The rest are 2,917 of the 3,683 cells of ``u_disp``, the 2,256 feedthrough flops and inverters of ``u_ft``, and 7,161 repair, hold and port buffers.
The slots (``g_slot[*].u_slot``) stay in the centre (median x = 70 to 125 um), beside the channel-state row and west of their FIFOs, and the watch logic stays under the watch row.

The scheduler sits east because its cells need more room than the plan's centre-west holds and its ports are narrow.
Its 512-entry bitmaps and two-stage pick are 32% of the cells.
The gap between the macro rows west of the runlist is 40.5 um by about 100 um, and the hub, the slots, the channel-state arbiters and the watch logic fill it.
The scheduler exchanges only channel numbers with the rest of the block (wakes, blocks, doorbell updates, the pick and the runlist record), so the placer puts it where the area is free, and its few long nets cost less wire than moving the slots would.
The release loop therefore runs from the watch row to the east third and back to the channel-state row.
Its tightest stage (E4, group pick, ``u_sched.runnable`` to ``u_sched.group_index``) is also the block's worst setup path, +39.6 ps at SS on the flow's extraction in run s2 (bus plan).

Feedthrough stations
--------------------

Station 1 (``u_ft.stage1*``) is fenced in a band under the north pins over the feedthrough span, and station 2 (``u_ft.stage2*``) in a band above the south pins.
A band is 576 scan flops of 0.36 um2 at 50% density over the 91.8 um span, rounded up to 17 rows (4.59 um).
The netlist has an inverter behind each station flop, because the ASAP7 scan flops give QN only and synthesis keeps the stored polarity.
The nets between the stations route on M6 and M7 only, and first (``flow/feedthrough_nets.tcl``, with the router's own command in ``tools/route_hook.tcl``).
In run s2 the feedthrough's wires (all three hops) have 96,414 um on M7, 3,217 um on M6, 4,402 um on M5 and 5,159 um on M3, most of the lower layers in the short hops at the pins.
In run s1, with the layers left to the router, they had 32,811 um on M7, 47,257 um on M5 and 25,927 um on M3.

Power grid
----------

M1 and M2 carry the rails along the rows.
Straps run on M5 (2.16 um pitch), M6 (4.32 um) and M7 (8.64 um).
The block's supply pins are the M7 straps.
The macros' supply pins run on M4, and the M5 straps cross them, since the macros block M1 to M4 only.
The M6 to M7 vias use a cut pitch of 0.078 um, because the default pitch breaks the V6 spacing rule.

Scan
----

After the floorplan, every ``DFFHQN*`` becomes the ``SDFH*`` of the same drive under the same name and region, 16,195 flops in all, the reset synchronisers' flops among them.
SE is wired to ``scan_en``.
Until the chains are stitched, SI reads the flop's own QN, which keeps every SI net local.
The routing notes describe the chains.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF, as the ASAP7 Liberty is.

- ``clk`` is 1111 ps and ``regclk`` 5000 ps, with 33 ps of setup and 8 ps of hold uncertainty.
- Cells and nets take 5% early and late derates; the macros take 10%, since they have a typical view only.
- Port budgets count from the mean clock arrival (``at_mean_arrival``), with ``-min 0`` and the maximum from the specification: release 600 ps, hub and doorbell 550 ps, feedthrough 500 ps, dispatch 400 ps, register port 2000 ps on ``regclk``.
- ``rst_n`` and the crossings between ``clk`` and ``regclk`` are bounded by ``set_max_delay -ignore_clock_latency`` at one core period (1111 ps), with hold cut by ``set_false_path -hold``.
  ``rst_n`` also has an input delay of 0 on ``clk``, which only gives the timer a start, so that no synchroniser input is left unconstrained.
- In ``func`` ``scan_en`` is 0 by case analysis. ``scan_in`` and ``scan_out`` keep the shift budget (3000 ps), and carry no path, since an ``AND2`` with ``scan_en`` gates each of them.
- In ``shift`` both clocks run at 10 ns and are timed together, so the lockup latch between the clk and regclk parts of chain 0 gets its hold checks.
  ``scan_en`` is timed as an input with the scan budget, so its net (the SE pins of 16,195 flops and the test enables of the clock gates) is timed for setup, hold and slew.
  The scan ports carry the specification's 3000 ps, and every other port takes the same budget, since the neighbours shift too.
- Hold from regclk to clk is cut in ``shift``, because no chain link runs from a regclk flop to a clk flop and those paths end on D pins, which take no data while ``scan_en`` is 1.
  The chain check (``scripts/check_floorplan.py --stitched``, run by the stitch stage) fails a chain that crosses from regclk to clk, or from clk to regclk other than through the lockup latch.

The specification gives no budget for the clocks, ``rst_n``, ``scan_in`` in ``func`` and the other ports in ``shift``.
``signoff/violet_host.toml`` names their drivers, loads and budgets as above.

Placement
---------

Global placement runs at a target density of 0.60, first by wire length alone and then timing-driven from those places, and the timing-driven stage ends with legal rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - taps and end caps
     - 1,784 and 3,148
   * - flops swapped to scan flops
     - 16,195
   * - port buffers
     - 1,734 (the clock ports ``clk`` and ``regclk`` get none)
   * - worst setup slack at SS after placement (estimated wires, ideal clocks)
     - +19.6 ps
   * - utilisation after placement (cells, taps and macros)
     - 54.4%

The placed design has no cell in a macro keep-out.
Before the timing-driven stage legalised, the check of the placed DEF read cells at their global positions, and 443 of them lay in keep-outs.

Derivative violet_host8: outline
--------------------------------

``violet_host8`` is the block at ``SLOTS`` = 8 with 17 macros.
Its design file gives two defines to the RTL in ``rtl/``:

- ``VH_SLOTS=8``, which ``vh_pkg`` takes for ``SLOTS``; without it ``SLOTS`` is 6.
- ``VH_TOP_VIOLET_HOST8=1``, which declares the top module as ``violet_host8``; without it the top is ``violet_host``.
  Both names are written out in ``rtl/violet_host.sv``, since the sign-off command finds the top module by its name in the text.

The top keeps its body, so the instance names are those of release 1.x (``u_sched``, ``u_watch``, ``g_slot[N].u_fifo.u_macro``), with ``g_slot[6]`` and ``g_slot[7]`` added.
No parameter passes down to the units, so synthesis builds the same modules under the same names.
``make v8-synth`` synthesises the derivative with ``tools/synth.tcl`` and release 1.x's settings into ``build/v8/flow/``, and counts its cells by unit.
``make v8-outline`` computes the outline from that netlist.

We compute the outline as the floorplan stage computed release 1.0's (Outline, above):

- each flop counts at the size of its scan twin;
- the cells and the macros fill 52% of the core;
- the core lies 2.16 um inside the die, and its height is a whole number of 8-row blocks (2.16 um);
- the die is 1.5 times as wide as tall, in whole sites (0.054 um).

``scripts/outline.py`` repeats the floorplan stage's computation on a netlist, without a layout run.
On release 1.0's netlist (``build/flow/1_synth.v``) it gives release 1.0's figures: 11,938 um2 of cells, 10,463 um2 of macros, core 254.880 x 168.480 um, die 259.200 x 172.800 um.

For ``violet_host8``:

- core area: (13,459 + 11,025) um2 / 0.52 = 47,084 um2;
- core height h, from w x h = 47,084 um2 and w + 4.32 um = 1.5 (h + 4.32 um): h = 176.45 um, rounded to 82 blocks of 2.16 um, 177.12 um;
- die height: 177.12 + 2 x 2.16 = 181.44 um;
- die width: 1.5 x 181.44 = 272.16 um (5,040 sites); core width 272.16 - 2 x 2.16 = 267.84 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``SLOTS`` = 6)
     - ``violet_host8`` (``SLOTS`` = 8)
     - Plan of the derivative
   * - standard cells after synthesis
     - 76,363 (16,195 flops)
     - 84,293 (18,650 flops)
     - about 88,000
   * - cell area with scan
     - 11,938 um2 (10,757 um2 before the scan swap)
     - 13,459 um2 (12,099 um2 before the scan swap)
     - about 13,100 um2
   * - macro area
     - 10,463 um2 (15 macros)
     - 11,025 um2 (17 macros)
     - 11,025 um2
   * - core area at 52%
     - 43,080 um2
     - 47,084 um2
     - about 46,400 um2
   * - core
     - 254.880 x 168.480 um (42,942 um2)
     - 267.840 x 177.120 um (47,440 um2)
     -
   * - die
     - 259.200 x 172.800 um (44,790 um2)
     - 272.160 x 181.440 um (49,381 um2)
     - about 270 x 180 um
   * - filled at the floorplan
     - 52.2%
     - 51.6%
     -

The figures of ``violet_host8`` come from ``make v8-outline`` at commit c65132b.
Those of release 1.0 come from its floorplan stage (commit 8f30bd6), and ``scripts/outline.py`` gives the same at commit c65132b.
The plan's figures are its expectations (Derivative violet_host8: eight slots, 17 macros; Size and Outline).

- The derivative has 4.2% fewer cells than the plan expected, and 2.7% more cell area.
- Its die is 2.16 um wider and 1.44 um taller than the plan's, and 4,591 um2 (10.3%) larger than release 1.x's.
- The 17 macros are 4 ``fakeram_256x128``, 4 ``fakeram_256x64``, 8 ``fakeregfile_128x64`` and 1 ``fakeram7_256x32``.

Cells by unit, from ``cells_by_unit.txt`` of each synthesis at commit c65132b; both read the RTL of release 1.1 in ``rtl/``, and ``other`` holds the top level, the reset synchronisers and the FIFO wrappers with their macros:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``SLOTS`` = 6 (``make eco-synth`` at c65132b)
     - ``SLOTS`` = 8 (``make v8-synth``)
     - Change
   * - ``u_sched``
     - 31,686
     - 30,503
     - -1,183
   * - ``u_slot`` (6 and 8)
     - 22,672
     - 29,693
     - +7,021
   * - ``u_watch``
     - 11,316
     - 11,484
     - +168
   * - ``u_disp``
     - 3,674
     - 4,775
     - +1,101
   * - ``u_ft``
     - 2,304
     - 2,304
     - 0
   * - ``u_chst``
     - 1,966
     - 2,336
     - +370
   * - ``u_hub``
     - 1,580
     - 1,650
     - +70
   * - ``u_regs``
     - 1,065
     - 1,058
     - -7
   * - ``u_db``
     - 460
     - 463
     - +3
   * - other
     - 42
     - 44
     - +2
   * - total, macros included
     - 76,765
     - 84,310
     - +7,545

- Each added slot takes 4,281 cells with its share of dispatch, channel state and hub (8,562 for two).
- The scheduler has 26 flops more at eight slots (4,494 against 4,468), but 1,183 cells fewer: synthesis maps its logic to other cells (1,493 ``OA332`` against 154, 146 ``OA22`` against 1,171).
  Its cell area with scan is 4,587 um2 at eight slots and 4,670 um2 at six.
- The plan expected 33,536 scheduler cells at eight slots, from the first synthesis of the RTL.
- The locked limits of ``violet_host8`` have no die area bound yet.

Derivative violet_host8: floorplan
----------------------------------

We placed and globally routed ``violet_host8`` in the two arrangements of the derivative's plan (DR-13), at the outline above (die 272.160 x 181.440 um, core 267.840 x 177.120 um), at 900 MHz with ``constraints/func.sdc`` as it is, with scan flops, clock gates, derates and uncertainty.
Each arrangement has a build folder of its own and runs release 1.x's stages from taps to global route, with two stages of the derivative's own:

- ``flow/v8_floorplan.tcl``: release 1.x's floorplan stage with the top from the design file, the runlist and FIFO field by arrangement, and B's regions. ``flow/v8_settings.tcl`` holds its settings.
- ``flow/v8_timing_place.tcl``: release 1.x's timing-driven placement, then a setup repair (below), and the removal of B's unit regions before the repair.

``v8_flow.mk`` holds the targets: ``make v8a-groute v8a-figures`` for A in ``build/v8a/flow``, ``make v8b-groute v8b-figures`` for B in ``build/v8b/flow``, ``make v8a-check v8b-check`` for the floorplan check, and ``doc/v8a_placement.png`` to ``doc/v8b_congestion.png`` for the pictures.
Every stage runs at 4 threads (``V8_THREADS``).
The figures at global route come from ``flow/v8_groute_figures.tcl``, which times one corner a session with wires estimated from the routes and takes each net's wire from its route guides, and ``scripts/v8_groute_figures.py``, which reads the hops of the bus plan (Bus plan, Release loop) from its dumps.

Unless a figure names another run, it comes from run v8a (``make v8a-groute v8a-figures`` at commit c3f5e01, 2 min 45 s from floorplan to global route) or run v8b (``make v8b-groute`` at commit c3f5e01).
B's global-route stage fails its end checks, and make removes a failed stage's database.
We ran the stage's command again by hand into ``build/v8b/flow/kept/``; its report and congestion report equal those of the make run byte for byte, and B's figures read that database (``make v8b-figures V8B_FIGURES_DB=build/v8b/flow/kept/10_route_global.odb``).
Release 1.x's ``make place``, rebuilt from synthesis after these changes, gives ``1_synth.v`` with sha256 ``42a02546`` and ``7_timing_place.def`` with ``2c64152a``, the sums it gave before them.

Arrangements
~~~~~~~~~~~~

Both keep release 1.x's macro rows, pins, feedthrough, stations and port regions.

.. list-table::
   :header-rows: 1

   * - Part
     - A, release 1.x's
     - B, scheduler-centred
   * - watch ways, channel state
     - pairs from the west edge; the rows end at x = 95.04 um, the gap between them is y = 45.16 to 94.28 um
     - the same
   * - runlist
     - east of the rows, midway, pins west: x = 102.04 um, y = 69.72 um (R0)
     - in the gap at its east end, pins east to the scheduler: x = 80.64 um, y = 48.72 um (MY)
   * - hub, doorbell, register port
     - unfenced; the placer keeps them in the gap (median x 18 to 27 um)
     - unfenced; ``u_hub`` and ``u_regs`` in the gap (median x 21 and 50 um), ``u_db`` south of the scheduler region (median x 98 um)
   * - scheduler
     - unfenced; the placer puts it in the east third (median x 225 um, y 115 um)
     - region x = 96.04 to 179.50 um, y = 41.85 to 139.59 um (8,157 um2, 83.46 x 97.74 um)
   * - FIFOs
     - two rows of four centred on the feedthrough span's west edge, x = 144.86 to 202.30 um
     - two rows of four from the scheduler region's east edge, x = 179.50 to 236.94 um
   * - slots, dispatch
     - unfenced; slots in the centre (median x 103 to 120 um), dispatch at the east pins
     - slots in a region x = 179.50 to 258.00 um, between the station bands; dispatch unfenced, east of it

The scheduler region is sized from the synthesised netlist, not from the plan.
At eight slots ``u_sched`` has 30,502 standard cells, 4,236 um2 with their scan twins (4,587 um2 with the runlist macro, the figure of the outline section), against the 33,536 cells that the plan assumed.
In release 1.x's placement ``u_sched``'s own cells filled 0.52 of the 70 bins of 10 um inside the core whose cell area is 80% or more ``u_sched``'s, so the region is 4,236 / 0.52 = 8,157 um2, below the plan's 9,000 to 12,000 um2.
The slots' region east of it must hold the slots' 5,259 um2 at 0.55 of its free area beside the FIFOs (3,623 um2 with keep-outs and half the pin channels); that sets the scheduler region's east edge, and so its width, and the region is 1.17 times as tall as wide.
A strip of 12 um at the east edge stays outside both regions.

What the runs showed on the way:

- The placer keeps every cell that is not a member of a region out of it, inclusive regions too; release 1.x's port regions also hold only their members. At commit b7dc485 B's slots and dispatch shared one region round the dispatch port region, and the port buffer of ``disp_ready`` stood at x = 185.9 um, 86 um west of its pin (-38.7 ps after the placement repair). B's regions therefore leave the east strip free, and the placement stage removes the scheduler and slot regions after global placement, so that repair, clock and hold buffers may stand among their cells; the port regions and station fences stay.
- Without the slots' region (a trial on b7dc485), B's slots spread from x = 22 to 245 um round the scheduler region, and placement ended at -328.5 ps before any repair.
- A slots' region 0.62 full stopped global placement (the placer's target density is 0.60).
- In A the runlist first stood in the gap at its east end, as the plan put it (commit b7dc485, pins west). It closed the gap's mouth to M2 and M4 but for 2.6 um above and below it. Global route took 2,211 gcell edges (2,488 tracks) into the reserve there, and its last repair left ``net13007`` at 146 um of route for two cells 37 um apart, 5.8 ps over its slew limit, so the stage failed. With the pins east (a trial), 1,739 edges (1,884 tracks) and 5 pins over the limit. A therefore keeps release 1.x's runlist east of the rows.

Placement
~~~~~~~~~

The stitch stage stops at any setup miss with ideal clocks, and release 1.x's flow repairs setup only from the tree stage on.
At commit b7dc485 A's timing-driven placement ended at -94.9 ps: ``g_slot[2].u_slot.available[23]``, a path through 8 RVT full adders (``FAx1_ASAP7_75t_R``), all its cells within 15 um.
Synthesis maps the slots' 24-bit ``available`` difference and their 16-bit ``method`` field onto such chains of RVT gates; the netlist at eight slots has 315 ``FAx1`` cells, against 199 in release 1.0's. The layout cannot shorten these paths.
So the derivative's placement stage ends with ``repair_timing -setup`` on the placed wires, as the tree stage repairs, and puts back the port buffers.

.. list-table:: Placement, SS, ideal clocks, estimated wires (ps)
   :header-rows: 1

   * - Figure
     - A
     - B
   * - worst setup before the repair
     - -194.3, ``g_slot[3].u_slot.method[2]`` to ``method[15]``, a chain of 16 gates, 15 of them RVT
     - -427.0, ``u_watch.port_addr`` to ``u_watch.read_valid`` (E1)
   * - total negative slack before the repair
     - -1,203.2
     - -3,125.6
   * - worst setup after the repair
     - +30.3, ``g_slot[6].u_slot.available[22]``
     - +47.3, ``u_sched.group_index[67]``
   * - after stitching (16 chains of 1,165 to 1,167)
     - setup +21.1, hold +30.1
     - setup +46.1, hold +30.1
   * - utilisation, SLVT share
     - 53.8%, 8.8%
     - 54.2%, 9.3%

A's worst paths before the repair lie inside one slot each, with their cells together; B's lie across the scheduler region.
In B ``u_watch`` is split between the gap and the band north of the scheduler region (5% to 95% of its cells at x = 34 to 166 um, y = 38 to 174 um).

.. image:: v8a_placement.png

.. image:: v8b_placement.png

The pictures are the placed designs of runs v8a (A, above) and v8b (B, below), reduced by ``make doc/v8a_placement.png doc/v8b_placement.png``. B's picture has no unit regions, since the stage removes them.

Global route
~~~~~~~~~~~~

.. list-table:: Clock tree and global route (ps; SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - A
     - B
   * - after the tree and repair, estimated wires
     - setup +25.8, hold +6.5
     - setup +22.3, hold +6.9
   * - global route, wires from the routes
     - setup -43.3, hold -20.1
     - setup -227.0, hold -17.7
   * - after repair and the incremental route
     - setup +25.1, hold +10.0
     - setup +27.3, hold +8.9
   * - after the shift hold repair, end of the stage
     - setup +25.0, hold +9.4 (func and shift)
     - setup -26.7, hold +10.0
   * - end checks of the stage
     - pass
     - fail: 1 end misses setup, 68 pins over their slew limit
   * - gcell edges into the reserved quarter, tracks used
     - 255 edges, 279 tracks, 3 tracks over at most
     - 4,915 edges, 12,367 tracks, 10 tracks over at most
   * - gcell edges short of tracks (overflow)
     - 0
     - 0
   * - worst setup at SS in a session of SS alone
     - +24.9, E4, ``u_sched.runnable[51]`` to ``u_sched.group_index[5]``
     - -52.1, ``u_ft.stage2[128]`` to ``ft_out[128]``, behind an ``INVx1`` of 309 ps

Release 1.x's run s2 used the reserve in 546 gcell edges (818 tracks) after the repairs at global route.
In the stage, which times SS and FF together, B's worst setup is -26.7 ps; the session of SS alone reads -52.1 ps on an output port path, whose budget counts from the mean clock arrival at the corners that the session loads (Bus plan, Slack). A reads +25.0 and +24.9 ps.

.. image:: v8a_congestion.png

.. image:: v8b_congestion.png

The congestion maps show the gcell edges that use the reserved quarter after the repairs at global route (``10_congestion.rpt``), in orange for one track and red for two or more, over the macros in grey: A (run v8a) above, B (run v8b, the stage's report) below, drawn by ``make doc/v8a_congestion.png doc/v8b_congestion.png``.
A's lie at the west port region, along the top of the channel-state row, at the runlist's pin edge and at the east side of the FIFO field, as release 1.x's did.
B's lie in a column from x = 175 to 205 um over most of the height, where the buses between the slots and the west units (hub return, channel-state fill, requests, acquire monitors) enter the slots' region beside the first FIFO column, under the west end of the feedthrough span; 4,725 of the 5,049 entries are horizontal, and ``u_ft``'s nets appear 9,928 times in their lists of nets.

Release loop
~~~~~~~~~~~~

Distance is the largest Manhattan distance from start to end of a hop's worst paths, wire the largest route length of one path, both in um; setup at SS in ps, sessions of SS alone.

.. list-table::
   :header-rows: 1

   * - Edge
     - A distance, wire
     - A setup
     - B distance, wire
     - B setup
   * - E0 release port flops
     - 40.1, 44.6
     - +166.8
     - 36.8, 37.7
     - +218.8
   * - E1 way read
     - 125.7, 401.3
     - +65.2
     - 181.3, 512.4
     - +34.4
   * - E1 acquire monitors
     - 152.4, 409.8
     - +37.2
     - 207.7, 470.2
     - +38.6
   * - E2 compare
     - 133.9, 232.1
     - +262.4
     - 110.7, 344.3
     - +152.2
   * - E3 bitmaps
     - 214.4, 335.8
     - +138.5
     - 127.9, 289.6
     - +140.9
   * - E4 group pick
     - 61.5, 185.7
     - +24.9
     - 43.6, 120.2
     - +13.8
   * - E5 final pick
     - 53.6, 286.7
     - +77.3
     - 53.6, 215.6
     - +37.0
   * - E6 bank address
     - 248.8, 438.3
     - +90.2
     - 134.6, 299.3
     - +137.5
   * - E7 slot load
     - 153.7, 362.0
     - +166.3
     - 271.0, 661.9
     - +108.9
   * - E8 fetch request
     - 109.0, 341.3
     - +56.0
     - 94.4, 359.8
     - +56.3
   * - E9 request flops
     - 109.5, 246.8
     - +171.5
     - 210.7, 509.0
     - +64.9

- B shortens the scheduler's own edges: E3 by 86.5 um and E6 by 114.2 um, from the watch logic and to the channel-state rows.
- B lengthens the edges to and from the slots: E7 by 117.3 um, E9 by 101.2 um, the acquire monitors by 55.3 um, and E1 by 55.6 um, since the watch logic is split.
- E4 is the tightest edge in both, +24.9 ps in A and +13.8 ps in B; it is A's worst path.

Buses and the feedthrough
~~~~~~~~~~~~~~~~~~~~~~~~~

Wire is the route length of the nets on each hop's worst paths, each net once, summed over the hops of the bus (Bus plan, Hub return and Dispatch gather).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - hub return, all hops (um)
     - 120,354
     - 199,747
   * - hub return, staging hop: distance, wire a path, wire (um)
     - 201.3, 282.1, 49,919
     - 338.0, 653.8, 128,858
   * - dispatch gather, all hops (um)
     - 64,587
     - 81,643
   * - dispatch, pick hop: distance, wire a path (um); setup (ps)
     - 28.0, 240.6; +116.0
     - 161.6, 503.4; +47.6
   * - hold cells from ``ft_in`` to station 1 (bits with 0 / 1 / 2 / 3 / 4 or more)
     - 1,829 (0 / 2 / 56 / 400 / 118)
     - 1,275 (1 / 85 / 312 / 147 / 31)
   * - hold cells between the stations, and from station 2 to ``ft_out``
     - 0 and 0
     - 0 and 1
   * - hold cells in the design
     - 8,706
     - 7,803

Release 1.x had 1,667 hold cells between ``ft_in`` and station 1 (run s2, routed).

Choice
~~~~~~

We take A.

- A passes global route with the stage's end checks; B fails them (-26.7 ps setup, 68 pins over the slew limit).
- B takes 19.3 times A's gcell edges into the reserve (4,915 against 255) and 44 times its tracks (12,367 against 279).
- B's hub return has 1.66 times A's wire (199,747 against 120,354 um), its dispatch gather 1.26 times (81,643 against 64,587 um).
- B shortens E3 and E6 and gains 47 ps on E6, but lengthens E1, E7, E9 and the acquire monitors, and its E4 is 11.1 ps tighter.
- B has 554 fewer hold cells from ``ft_in`` to station 1, the only figure in which it is better.

The scheduler's region does not place it nearer to what it talks to in sum: at eight slots it exchanges channel numbers only, while the slots exchange the 256-bit hub return, the channel-state fill and the requests with the west units, and B puts those buses across its region.

Open points of A:

- Hold at FF ends at +9.4 ps at global route, short of the plan's +10 ps.
- E4, ``u_sched.runnable`` to ``u_sched.group_index``, is the worst path at +24.9 ps at SS on routed estimates, and the plan asks it the margin of the other paths.
- The figures are estimates from global routes; detailed routing was not run.
