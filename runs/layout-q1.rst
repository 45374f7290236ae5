Layout of release 1.4 (run q1)
==============================

Release 1.4 carries the park rule of P-2 (Design review) in ``rtl/`` (commit 2d937db).
A failed acquire on a full watch set is parked and leaves its slot also when all 8 parked entries are in use.
``u_watch`` loses ``ins_room`` and ``ins_drop``, and ``u_park`` its ``park_room`` output.
The layout is built from ``rtl/`` by release 1.3's flow, from synthesis to GDS, with no change to a script or setting.
It is one run, ``make gds FLOW_THREADS=8`` on this machine, in about 10 minutes (commit 2e51264 holds its views and pictures).
Slack below is the flow's own, at SS for setup and FF for hold, on extracted wires once routed, unless a row names the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run p9
     - Release 1.4, run q1
   * - synthesised cells (flops)
     - 81,068 (16,923)
     - 80,980 (16,923)
   * - timing-driven placement, after the setup repair
     - +33.8 ps, 56.5% of the core
     - +33.3 ps, 56.6% of the core
   * - clock tree, estimated wires
     - +30.9 ps setup, +6.5 ps hold
     - +22.8 ps setup, +5.9 ps hold
   * - global route, after repair
     - +14.3 ps setup, +9.5 ps hold, no gcell edge short of tracks
     - +14.2 ps setup, +7.5 ps hold, no gcell edge short of tracks
   * - detailed route
     - 0 router violations, +23.5 ps setup, +8.7 ps hold
     - 0 router violations, +17.6 ps setup, +6.6 ps hold
   * - routed ECO stage (``flow/route_eco.tcl``)
     - 2 station inverters made INVx2, 4 nets routed again
     - no station net over 290 ps (worst 225.8 ps), no cell changed
   * - GDS sha256
     - ``dc1efc0d``
     - ``174226f6``

Synthesis counts 88 cells fewer than release 1.3: the insertion's room term and its drop path are gone.
Before its setup repair, timing-driven placement ended at -131.0 ps on 258 endpoints (first ``u_regs.result_data[3]``), and the repair met it with 9,496 cells resized, as in release 1.3's runs.
The hub, doorbell, register, dispatch and feedthrough pins are those of the pin plan, and the hand-off LEF and feedthrough pin order are release 1.2's byte for byte.

The routed ECO stage ran and found no station net over its bound, so it changed no cell and routed no net again; its detailed route pass and extraction ran on the routed database as it was.
It stays a stage of the flow, since it acts by query on any layout whose extracted station nets exceed 290 ps.

The sign-off command's slack and electrical checks on the filled layout (``signoff run --only slack,electrical``, 621 s) passed: setup +30.3 ps at SS, hold +6.4 ps at FF, 13 of 13 electrical items.
Release 1.3's sign-off figures were +33.7 ps and +8.7 ps.
