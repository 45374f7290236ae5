Flow notes
==========

These notes say how the floorplan, the pin plan and the constraints were derived.
The figures come from one run of ``make synth place picture check`` on the full RTL with ``SLOTS`` = 8, at 8 threads, which took 3 min 42 s.
They are estimates until the design is routed and extracted, and the macros have typical views only.
The RTL was still changing, so later runs give other figures.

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

``make check`` runs the checks in ``scripts/`` and their tests.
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
The eight FIFOs stand in two rows of four, centred on the line two thirds of the way east, each with its pin channel on its west side.
The runlist cannot stand between the rows, because the gap between them (47 um) is less than its height plus keep-outs.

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
     - anywhere along the edge

``ft_in[i]`` and ``ft_out[i]`` share one M5 track, at a pitch of 0.144 um from bit 0 in the west.
``feedthrough_pin_order.txt`` lists the x position of every bit for both neighbours.
The other pins go on M4 and M6 (west, east) and M5 and M7 (north, south).

Feedthrough stations
--------------------

Station 1 (``u_ft.stage1*``) is fenced in a band under the north pins over the east third, and station 2 (``u_ft.stage2*``) in a band above the south pins.
A band is 576 scan flops of 0.36 um2 at 50% density over the 86.5 um span, rounded up to 18 rows (4.86 um).
The netlist has an inverter behind each station flop, because the ASAP7 scan flops give QN only and synthesis keeps the stored polarity.

Power grid
----------

M1 and M2 carry the rails along the rows.
Straps run on M5 (2.16 um pitch), M6 (4.32 um) and M7 (8.64 um).
The block's supply pins are the M7 straps.
The macros' supply pins run on M4, and the M5 straps cross them, since the macros block M1 to M4 only.
The M6 to M7 vias use a cut pitch of 0.078 um, because the default pitch breaks the V6 spacing rule.

Scan
----

After the floorplan, every ``DFFHQN*`` becomes the ``SDFH*`` of the same drive under the same name and fence.
SE is wired to ``scan_en``.
Until the chains are stitched, SI reads the flop's own QN, which keeps every SI net local.
The reset synchronisers' flops stay as they are.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF, as the ASAP7 Liberty is.

- ``clk`` is 1111 ps and ``regclk`` 5000 ps, with 33 ps of setup and 8 ps of hold uncertainty.
- Cells and nets take 5% early and late derates; the macros take 10%, since they have a typical view only.
- Port budgets count from the mean clock arrival (``at_mean_arrival``), with ``-min 0`` and the maximum from the specification: release 600 ps, hub and doorbell 550 ps, feedthrough 500 ps, dispatch 400 ps, register port 2000 ps on ``regclk``.
- ``rst_n`` and the crossings between ``clk`` and ``regclk`` are bounded by ``set_max_delay -ignore_clock_latency`` at one core period (1111 ps), with hold cut by ``set_false_path -hold``.
  ``rst_n`` also has an input delay of 0 on ``clk``, which only gives the timer a start, so that no synchroniser input is left unconstrained.
- In ``func`` ``scan_en`` is 0 by case analysis, and ``scan_in`` keeps the shift budget (3000 ps), since it reaches only SI pins.
- In ``shift`` both clocks run at 10 ns and are timed together, so the lockup latches between their chains get hold checks.
  ``scan_en`` is 1 by case analysis.
  The scan ports carry the specification's 3000 ps, and every other port takes the same budget, since the neighbours shift too.

The specification gives no budget for the clocks, ``rst_n``, ``scan_in`` in ``func`` and the other ports in ``shift``.
``signoff/violet_host.toml`` names their drivers, loads and budgets as above.

Placement
---------

Global placement runs at a target density of 0.60, first by wire length alone and then timing-driven from those places.
Timing-driven placement added 5.2% of cell area in buffers and sizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - taps and end caps
     - 1,860 and 3,180
   * - flops swapped to scan flops
     - 18,643
   * - worst setup slack at SS (estimated wires, ideal clocks)
     - -165 ps
   * - total negative slack
     - -2,553 ps
   * - utilisation after placement (cells, taps and macros)
     - 56.9%
   * - SLVT share after synthesis and after placement
     - 10.6% and 11.4%

Fourteen of the 20 worst paths end in the slots' ``available`` counters (down to -165 ps).
The others end in the scheduler (``group_index``, ``ctrl_blocked``), in the channel-state address from the doorbell (``u_db`` to ``u_chst``, -62 ps) and in the watch ways' chip enables (-51 ps).
``place_report.txt`` lists them by unit.

A trial global route of the placed design, outside the flow and before the clock tree, ended with no overflow.
Its tightest spot (122% of what detailed routing can fill) lay in the pin channel of the second channel-state pair, and 4.5% of the die was above 100%.
