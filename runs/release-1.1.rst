Release 1.1
===========

Release 1.1 is commit fd74b24.
A clean clone of that commit ran ``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--release`` with the build folder empty.
Make built release 1.0's database from ``build/base-rtl/``, the ECO (stage 13), fill and GDS, ran the project's own checks, the equivalence of the ECO's routed netlist with ``rtl/``, the hand-off views with the timing model check, and then the sign-off command at the release bars.
The run took 91 minutes, 78 of them in the sign-off command, beside two to four DRC draws at low priority.

The sign-off command gave **SIGNOFF PASS**: 31 checks passed, and antenna and levels had nothing to judge (``runs/release-1.1-excerpts.txt``).
``frozen`` passed 6 of 6 items against release 1.0's routed database, which the same run rebuilt.
Both latency faults were planted and caught.
The record check held all 19 figures to those of run s3 (19 of 19 items).
``lock`` had nothing to compare, since the clone had no locked limits beside it; ``signoff lock`` passes in the working checkout, and run s3 passed it.

The clean clone rebuilt the layout of run e1 byte for byte: the start DEF ``11_route_detail.def`` (sha256 ``68caa687``), the fixed RTL's synthesis (``d9f53e8a``), the filled DEF (``f8410a43``) and the GDS (``abaccf99``).
Its synthesis of release 1.0's RTL gave release 1.0's netlist (``42a02546``).

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 7 s
   PASS  size         2 of 2 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 134 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  bench        16 of 16 items passed, 326 s
   PASS  crossings    8 of 8 items passed, 354 s
   PASS  grid         7 of 7 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  frozen       6 of 6 items passed, 615 s
   PASS  placement    4 of 4 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 859 s
   PASS  rtl          6 of 6 items passed, 1104 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   PASS  electrical   13 of 13 items passed, 1150 s
   PASS  slack        36 of 36 items passed, 1158 s
   PASS  corners      11 of 11 items passed, 1158 s
   PASS  macros       19 of 19 items passed, 1496 s
   PASS  gatesim      24 of 24 items passed, 1643 s
   PASS  power        4 of 4 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2162 s
   PASS  ir           2 of 2 items passed, 2534 s
   PASS  routing      6 of 6 items passed, 2970 s
   PASS  exceptions   3 of 3 items passed, 4020 s
   PASS  constrained  19 of 19 items passed, 4021 s
   PASS  clocks       16 of 16 items passed, 4022 s
   PASS  sdc          21 of 21 items passed, 4026 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 660 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS violet_host: 31 passed; not applicable: lock, antenna, levels

What changed from release 1.0
-----------------------------

- The M-1 fix, as 1,561 new cells before the 512 ``satisfied`` flops; no start cell moved, resized or removed; 3,863 nets rerouted.
- The bench: ``dr10_race``, ``dr10_park_race`` and ``regs_race`` in the sign-off list, and pairs of the review runs under one name, 12 runs in all.
- The hand-off views: USE CLOCK on ``clk`` and ``regclk``, ``rst_n`` out of the models, input hold arcs 2 to 6 ps longer (``runs/handoff-liberty-changes-1.1.txt``).

Unchanged: setup +48.3 ps at SS and hold +8.5 ps at FF, power 113.9 mW, die, core, pins and pin order, release to fetch 10 cycles, feedthrough 2 cycles, dispatch 100 per 100 cycles.

Not checked
-----------

174 of the die's 468 DRC windows were not drawn in any of the 11 distinct draws on this layout (``runs/drc-windows-release-1.1.txt``).
Correction (commit 81fdfd1): that count came from ``scripts/drc_windows.py`` with a row pitch of 10 um in place of 9.6 um. On the die's grid the 11 draws cover 311 windows and leave 157. Two more draws and the stand-in on the 146 windows left are in :doc:`drc-windows`.
``make base``, which fills release 1.0's routed base and streams it to ``base.gds``, is not part of ``make signoff``. Run after the release run in the same clone, it gave release 1.0's filled DEF (``14913c6a``) and GDS (``a9aa3737``).
