Run s5: the record of release 1.3's layout
==========================================

``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--record`` in the working checkout at commit 72df670 (the layout of run p9, ``runs/layout-r13.rst``; the bench with the parked-wake cases).
It rebuilt nothing of the layout, ran the project's own checks and the hand-off views, and then the whole sign-off command on ``13_fill``, which wrote ``runs/signoff.csv`` (17 figures) in place of release 1.2's record.
The sign-off command ran for 45 minutes (its last check ended at 2,683 s), beside a CI clone and a bench run.

The sign-off command gave SIGNOFF PASS: 29 checks passed; frozen (no ``[frozen]`` table), antenna, levels, faults (planted only at a release) and record (written, not compared) had nothing to judge.
``runs/signoff-s5-excerpts.txt`` holds the check lines and notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release 1.1's layout)
     - Run s5 (release 1.3's layout)
   * - setup at SS
     - +48.3 ps
     - +33.7 ps, ``u_sched.runnable[92]`` to ``u_sched.group_index[11]`` (E4)
   * - hold at FF, func and shift
     - +8.5 ps
     - +8.7 ps, ``u_hub.hub_req_tag[3]`` to ``u_hub.spare_addr[29]`` (SI)
   * - synthesised cells
     - 76,363
     - 81,053
   * - placed cells, utilisation
     - 94,683 routed
     - 98,977, 57.6% of the core
   * - power
     - 113.9 mW
     - 115.8 mW
   * - static IR drop
     - 0.44% VDD, 0.48% VSS
     - 0.44% VDD (3.1 mV), 0.48% VSS (3.3 mV)
   * - port skew at SS, clk
     - 11.3 ps
     - 13.8 ps
   * - bench, 12 runs
     - 35.6 s of simulation
     - 44.7 s of simulation, against the aim of 40 s
   * - coverage, mutants
     - 99.5% / 99.6%, 30 of 30, 20 of 20
     - 99.6% / 99.6%, 30 of 30, 20 of 20

The electrical check, which had failed on run p5's layout with two station nets at 321 and 320.1 ps, passed 13 of 13 items on the layout after the routed ECO.
