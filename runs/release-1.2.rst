Release 1.2
===========

Release 1.2 is commit f9cb0ea.
It is release 1.1's layout, with the bench, the DRC records, the base, the ECO accounts and the timing model check corrected.
A clean clone of that commit ran ``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--release`` with the build folder empty, from 16:47 to 17:37 UTC (50 minutes), beside bench, synthesis and sign-off bench runs of other work at up to 8 threads.
Make built release 1.0's database from release 1.0's RTL as committed at 91480f0, the ECO (stage 13), fill and GDS, and then ran ``make base-check``, the project's own checks, the equivalence of the ECO's routed netlist with ``rtl/``, the hand-off views with the timing model check, and the sign-off command at the release bars.

The sign-off command gave **SIGNOFF PASS**: 31 checks passed, and lock, antenna and levels had nothing to judge (``runs/release-1.2-excerpts.txt``).
``signoff/pending`` holds no row.
``frozen`` passed 14 of 14 items against release 1.0's routed database, which the same run rebuilt: ports, pins, pin order, outline, placement and clock tree, the layers V6, M7, V7, M8, V8, M9 and V9, and no ``except`` name left without a change.
Its figures: 1,561 cells added, 0 removed, 0 resized, 0 moved, 3,863 nets rerouted.
The three faults were planted and caught: a third feedthrough station and three more wake stages fail the latency run, and the bench fault ``dr1_last_trial_unwaited`` fails ``dr1_dr2`` at the reset between its halves (``reset in cycle 18575 with 3 expected methods not dispatched``).
The record check held all 19 figures to those of run s3 (19 of 19 items).
``lock`` had nothing to compare in the clone; ``signoff lock`` passes in the working checkout with both limits files.

``make base-check`` passed before the sign-off command ran:

.. code-block:: text

   build/flow/1_synth.v: OK
   build/flow/11_route_detail.def: OK
   build/flow/12_fill.def: OK
   build/flow/base.gds: OK

The clean clone rebuilt release 1.1's GDS byte for byte (``abaccf99``), and the hand-off netlists and SPEF have the sums of release 1.1's layout as rebuilt at commit a9df815 (``violet_host.v`` ``f1c23863``, ``violet_host_pg.v`` ``414e94c6``, ``violet_host.spef`` ``e806763f``).

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  frozen       14 of 14 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  crossings    8 of 8 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  parasitics   3 of 3 items passed, 688 s
   PASS  electrical   13 of 13 items passed, 688 s
   PASS  slack        36 of 36 items passed, 692 s
   PASS  corners      11 of 11 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  macros       19 of 19 items passed, 993 s
   PASS  power        4 of 4 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1380 s
   PASS  routing      6 of 6 items passed, 1616 s
   PASS  exceptions   3 of 3 items passed, 2149 s
   PASS  clocks       16 of 16 items passed, 2150 s
   PASS  constrained  19 of 19 items passed, 2150 s
   PASS  sdc          21 of 21 items passed, 2151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 368 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS violet_host: 31 passed; not applicable: lock, antenna, levels

What changed from release 1.1
-----------------------------

- The bench checks, before each reset that follows traffic, that every expected method was dispatched and every doorbell accepted; the merged runs ``dr1_dr2``, ``dr3_dr4`` and ``dr7_dr8`` now fail on a miss in their first half. The sign-off runs simulate the same cycles as before.
- The full 48-offset sweeps ``dr10_race_full`` and ``dr10_park_race_full`` run in CI (``make race-sweeps``), outside the sign-off list, with their summaries on ``rtl/`` and on release 1.0's RTL.
- The DRC pending row and the stand-in are gone; the coverage of the draws is stated as a limitation, and the M4 spacings at the macro pins are read by ``make macro-pin-spacing`` (:doc:`drc-windows`).
- Release 1.0's base is built from commit 91480f0, and ``make signoff`` asserts the sums of its netlist, routed DEF, filled DEF and GDS.
- ``[frozen]`` holds seven layers; ``scripts/eco_reroutes.py`` lists the 146 nets that the ECO's router moved beyond those whose pins changed, and the stage's report counts 2,156 touched nets, not 3,205 (:doc:`eco-e1`).
- The timing model check compares 6,928 arcs a corner by transition and clock edge, with a summary a corner (``runs/timing-model-*.txt``).

Unchanged: the layout and GDS, setup +48.3 ps at SS and hold +8.5 ps at FF, power 113.9 mW, die, core, pins and pin order, release to fetch 10 cycles, feedthrough 2 cycles, dispatch 100 per 100 cycles.

Not checked
-----------

- 70 of the die's 468 DRC windows were not drawn by any of the 46 draws on this layout (:doc:`drc-windows`). This run's draw is the release 1.1 run's (seed 0).
- Mode ``shift`` is not compared by the timing model check, since the models carry no scan arc.
