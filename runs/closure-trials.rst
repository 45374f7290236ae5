Closure trials f3 and f4
========================

Runs f3 and f4 took the layout of run s1 through the changes of the closure at the locked outline: no port buffer on the clock ports, the macro clock pins found from the clock's source, regions for the port registers, the feedthrough pins and wires on M7, and ``scan_en`` timed in shift.
Both ran the flow from the floorplan to GDS at 6 threads, on the synthesis of run s1, whose netlist a clean checkout rebuilt byte for byte.

Run f3
------

The first pass stopped at the end checks of the tree stage:

.. code-block:: text

   Check limits: fail, 1 pin(s) are over a limit (slew 1)
   The run ends: fail.

``shift.sdc`` no longer holds ``scan_en`` by case analysis, so the shift mode judges the slew of its nets, and the tree stage had no slew repair after its shift hold repair.
The stage now repairs slew and load in shift after that repair (commit 0962c3e).
The second pass routed with 0 router violations.

The check of the placed design (``scripts/check_floorplan.py``) had never read a macro from the kit's LEFs, because its LEF reader took a macro's class only when ``CLASS`` came before ``SIZE``, and the fakeram LEFs give ``SIZE`` first.
With the reader mended, the placed DEF of f3 failed:

.. code-block:: text

   FAIL keep-outs: 443 cells lie in macro keep-outs

The cells lay at their global-placement positions, since the timing-driven stage ended without legalisation.
The legal DEFs of the later stages had no cell in a keep-out.
The timing-driven stage now ends with detailed placement, so that the placed DEF that CI judges is legal (commit 2c57ab0).

Run f4
------

Run f4 is the flow of commit 2c57ab0 from the floorplan on.
A clean checkout of commit 80e5ee8 rebuilt its placed DEF, its filled DEF and its SPEF byte for byte.
Its GDS then differed only in the time stamp of the library header, which the GDS stage now leaves out (commit dd2cfa7).

.. list-table::
   :header-rows: 1

   * - Figure
     - run s1
     - run f4
   * - clk insertion at SS, mean (skew), ``make figures``
     - 341.6 ps (24.9 ps)
     - 258.2 ps (21.6 ps)
   * - regclk insertion at SS, mean (skew)
     - 125.9 ps (1.8 ps)
     - 87.8 ps (2.4 ps)
   * - clk insertion at FF, mean (skew)
     - 203.5 ps (19.6 ps)
     - 157.0 ps (17.6 ps)
   * - macro clock pins against the flops' mean at SS
     - -8.3 to +6.5 ps
     - +1.0 to +19.9 ps
   * - macros taken off the tree before it is built
     - 0 of 15
     - 15 of 15 (21 clock pins)
   * - farthest port register from its pin
     - 236.1 um (``u_db.port_put[10]``)
     - 45.5 um (``u_watch.port_value[7]``)
   * - feedthrough wire on M7 and M5, whole bus
     - 32,811 um and 47,257 um
     - 96,414 um and 4,402 um
   * - feedthrough repeaters, most on one bit
     - 4,401, 10
     - 4,528, 9
   * - hold cells between ``ft_in`` and station 1
     - 1,253
     - 1,667 (559 of them port buffers sized to hold cells)
   * - gcell edges into the reserved quarter at global route, most tracks over
     - 79, 2
     - 546, 6
   * - setup at SS and hold at FF, flow's extraction
     - +43.8 ps and +5.4 ps
     - +39.6 ps and +9.1 ps
   * - shift hold at FF, flow's extraction
     - +7.1 ps
     - +9.1 ps

The worst setup path moved from the watch ways to the scheduler's group pick (``u_sched.runnable`` to ``u_sched.group_index``, E4 of the release loop).
The gcell edges into the reserve lie mostly in the west region, where 491 port registers, their port buffers and hold cells and the 440 west pins share 9 um by 40 um.
The router left no violation there.

Sign-off timing on f3
---------------------

The sign-off command's timing group ran on the f3 layout (``--only timing``, 6 threads, ``build/so-f3``).
Parasitics, electrical, slack (36 of 36 items, both modes, every corner, ``scan_en`` timed in shift) and corners passed.
Exceptions, constrained, clocks and sdc passed as well, in 61 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 837 s
   PASS  clocks       16 of 16 items passed, 3673 s
   PASS  sdc          21 of 21 items passed, 3676 s
   figures: period_ns=1.111 setup_slack_ns=0.052986 hold_slack_ns=0.008452 timed_endpoints=84885 exceptions=10

The sign-off timing read +53.0 ps setup and +8.5 ps hold on f3, against the flow's +39.1 ps and +9.5 ps.
The layout of f4 differs from f3 by the legalisation at the end of the timing-driven stage; its sign-off is run s2.
