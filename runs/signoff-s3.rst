Run s3: sign-off of release 1.1 with the record
===============================================

Run s3 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` on commit 7cd1e12, in the working checkout that had built run e1.
Make found every layout stage up to date, ran the project's own checks, the equivalence of the ECO's routed netlist (EQUIVALENT, 29 s) and the hand-off views with the timing model check, and then the whole sign-off command on ``14_fill.def`` with ``files.synth`` from ``make eco-synth``.
It took 87 minutes, 86 of them in the sign-off command, beside two to four DRC draws and a CI run on the same machine.

The sign-off command gave **SIGNOFF PASS**: 30 checks passed; antenna and levels had nothing to judge, faults run only at a release, and record wrote the figures (``runs/signoff-s3-excerpts.txt``).
``frozen`` passed 6 of 6 items against release 1.0's routed database: ports, pins, pin order, outline, placement and clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (record of run s2)
     - Run s3
   * - setup slack at SS
     - +48.3 ps
     - +48.3 ps
   * - hold slack at FF
     - +8.5 ps
     - +8.5 ps
   * - ``synth_cells``
     - 76,363
     - 76,750 (the fixed RTL's synthesis)
   * - cell area
     - 13,217 um2
     - 13,333 um2
   * - wire length
     - 917,309 um
     - 921,312 um
   * - power
     - 113.86 mW
     - 113.86 mW
   * - cells added, moved, resized, removed
     - 
     - 1,561, 0, 0, 0
   * - nets rerouted (``frozen``)
     - 
     - 3,863
   * - coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 100%, 100%
   * - DRC, judged violations
     - 0
     - 0 (one draw of 94 windows)

The worst setup and hold paths are those of release 1.0; the new gates add 66.6 ps of setup slack at their worst in the flow's own timing and are not among them.
The command counts 3,863 rerouted nets where the ECO stage destroyed the wires of 3,205: the router also moved wires of neighbouring nets.
The bench ran the 12 runs of the sign-off list in 64 s of processor time, over the command's aim of 40 s; gatesim passed 24 of 24 items and mutants took 66 minutes.
