Layout of release 1.3 (runs p1 to p5)
======================================

Release 1.3 carries the parked entries (``u_park``, design review P-1) in ``rtl/``.
The layout is built from ``rtl/`` by the flow of release 1.0, from synthesis to GDS, with no ECO.
Nine runs led to it, each ``make gds FLOW_THREADS=8`` on this machine, about 10 minutes each.
Slack below is the flow's own, at SS for setup and FF for hold, on extracted wires once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - p1
     - 0883160 with the flow reading ``rtl/``
     - none beyond the RTL
     - stitch stage stops: setup -78.5 ps at placement with ideal clocks, 88 endpoints
   * - p2
     - d63a171
     - setup repair at the end of timing-driven placement
     - placed +45.7 ps; routed +32.6 ps setup, +9.1 ps hold; die 262.44 x 174.96 um (45,917 um2), over the locked 44,800 um2
   * - p3
     - 3850423
     - the frozen outline, 259.20 x 172.80 um
     - routed +38.3 ps setup, +9.6 ps hold; the pin placer moved the pins (dispatch pins over 30.6 um of the east edge)
   * - p4
     - 9c22eb4, pins by ``place_pin``
     - release 1.0's pins from a pin plan
     - routed +23.0 ps setup, +6.4 ps hold; 243 pins 1 nm longer than release 1.2's
   * - p5
     - 9c22eb4
     - the pin shapes drawn by odb
     - routed +23.5 ps setup, +8.7 ps hold; LEF and feedthrough pin order equal to release 1.2's byte for byte; the sign-off command's electrical check read two station nets at 321 and 320.1 ps, over 320 ps
   * - p6
     - not kept
     - slew margin of 15% at global route
     - the stage's own check found 2 pins over the slew limit after detailed routing
   * - p7, p8
     - not kept
     - 75 station-net inverters made stronger at global route; three more router passes
     - 2 end-of-line keep-outs on M5 at the read data pins 58 and 59 of ``g_slot[1].u_fifo`` stayed through every pass and a reroute of the two nets
   * - p9
     - d40d0b8
     - p5's stages, then an ECO stage on the routed database
     - 2 inverters made INVx2, 4 nets routed again, 0 violations; +23.5 ps setup, +8.7 ps hold

Run p1
------

Synthesis counted 81,068 cells (16,923 flops), 4,690 more than release 1.0's 76,378: 4,165 in ``u_park`` and about 150 in each slot for the inherited monitor.
Timing-driven placement ended at -78.5 ps (TNS -1,716 ps), and the stitch stage, which stops on any setup miss, failed.
All 20 worst paths end in ``u_watch``: the way compare from ``u_watch.read_value`` through the four way matches to the valid bits.

.. code-block:: text

   u_watch.read_value[19]$_DFF_P_/QN (SDFHx1)   fanout 7   131.7 ps
   rebuffer5322/Y (INVx1)                       fanout 5   135.4 ps
   u_watch._11923_/Y (INVx1)                    fanout 7   159.0 ps
   ...
   u_watch.valid[1002]$_DFFE_PP_/D                         slack -78.5 ps

The drivers are INVx1 at 200 ps of slew, a sizing fault from synthesis that placement alone does not mend.
Fix: the timing-driven placement stage ends with ``repair_timing -setup`` and puts the port buffers back, as the derivative's stage does.

Run p2
------

After the repair the placed design met setup by +45.7 ps, and it routed with 0 router violations.
The floorplan sized the outline from the present netlist at 52%: 12,686 um2 of cells with scan and 10,463 um2 of macros gave a die of 262.44 x 174.96 um, over the locked die area.
The outline belongs to the RTL freeze, where the limits took it.
Fix: the floorplan takes the frozen die (``frozen_die`` in ``flow/settings.tcl``) and reports the starting utilisation of the present cells at it, 53.9%; ``scripts/check_floorplan.py`` holds the die to the frozen outline and the freeze's cells (11,938 um2) to 52%.

Run p3
------

At the frozen outline the feedthrough pins returned to release 1.0's tracks, but the pin placer put the other 620 pins elsewhere: the dispatch pins spread over 30.6 um (4.2 um in release 1.0), and in run p2 their registers lay 33.1 um from ``disp_ready``, over the figures' bound of 25 um.
A user of release 1.x wires its pins as release 1.0 placed them.
Fix: ``scripts/pin_plan.py`` writes ``flow/pin_plan.txt`` from release 1.2's hand-off LEF, and the floorplan places each pin from it.

Runs p4 and p5
--------------

``place_pin`` rounded 243 pins of 0.069 um to 0.070 um (run p4); the pin positions were release 1.0's, and ``make figures`` passed with the dispatch registers at most 17.7 um from their pins.
Run p5 draws each pin's shape by odb, and the rebuilt LEF is release 1.2's byte for byte.
Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - timing-driven placement, after the repair
     - +33.8
     - -
   * - scan stitching
     - +26.0
     - +30.6 (SS)
   * - clock trees and repair
     - +30.9
     - +6.5
   * - global route, after repair
     - +15.0
     - +9.3
   * - detailed route, extracted
     - +23.5
     - +8.7

Global route had no gcell edge short of tracks (522 edges took 765 tracks of the reserved quarter), and detailed routing ended with 0 violations and 0 antenna violations.
``make xreset xreset-bad flush flush-broken figures scan-paths`` and the routed equivalence with ``rtl/`` passed on it.

Runs p6 to p9
-------------

Run p5 passed the stage's own slew check on its extraction, where the two station nets read 314.9 and 314.8 ps; the sign-off command's extraction read 321 and 320.1 ps.
Each station net runs about 80 um on M6 and M7 from an INVx1 to a station 2 flop.
A wider slew margin at global route (run p6), and stronger inverters on the 75 station nets over 180 ps there (run p7), each changed the whole route: run p7 left 2 end-of-line keep-outs on M5 between the read data pins 58 and 59 of ``g_slot[1].u_fifo`` (x = 164.1 um), which three more passes on other seeds and a reroute of the two nets did not clear (run p8, not kept).
Run p9 keeps p5's stages, which repeat p5's layout exactly, and adds an ECO stage on the routed database (``flow/route_eco.tcl``).
It reads the routed extraction, gives each station net over 290 ps the next stronger inverter, legalises the resized cells with every other cell locked, and routes the nets on them again.

.. code-block:: text

   Station nets: 2287, worst slews on the routed extraction:
     net3847        314.9 ps
     net3912        314.8 ps
     u_ft._1176_    273.6 ps
   net3847: 314.9 ps, INVx1_ASAP7_75t_R made INVx2_ASAP7_75t_R, 168.3 ps on the old wire
   net3912: 314.8 ps, INVx1_ASAP7_75t_R made INVx2_ASAP7_75t_R, 166.0 ps on the old wire
   Nets routed again: 4
   Detailed route: 0 router violations (0 shorts), 0 antenna violations
   Worst station net after the route: 273.6 ps
   ss  setup     23.5 ps  hold     26.0 ps
   ff  setup    306.4 ps  hold      8.7 ps

