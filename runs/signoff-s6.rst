Run s6: the record of release 1.4's layout
==========================================

``make signoff SIGNOFF_THREADS=11 SIGNOFF_FLAGS=--record`` in the working checkout at commit 2fea358 (the layout of run q1, ``runs/layout-q1.rst``; the bench with the cases of waiters beyond the parked entries in ``dr10_park_race``).
It rebuilt nothing of the layout, ran the project's own checks and the hand-off views, and then the whole sign-off command on ``13_fill``, which wrote ``runs/signoff.csv`` (17 figures) in place of run s5's record.
The sign-off command ran for 50 minutes (its last check ended at 3,000 s), with nothing else running but two bench builds at its start.

The sign-off command gave SIGNOFF PASS: 29 checks passed; frozen (no ``[frozen]`` table), antenna, levels, faults (planted only at a release) and record (written, not compared) had nothing to judge.
``runs/signoff-s6-excerpts.txt`` holds the check lines and notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s5 (release 1.3's layout)
     - Run s6 (release 1.4's layout)
   * - setup at SS
     - +33.7 ps, ``u_sched.runnable[92]`` to ``u_sched.group_index[11]`` (E4)
     - +30.3 ps, ``g_slot[0].u_slot.get[0]`` to ``g_slot[0].u_slot.available[23]``
   * - hold at FF, func and shift
     - +8.7 ps, ``u_hub.hub_req_tag[3]`` to ``u_hub.spare_addr[29]`` (SI)
     - +6.4 ps, ``u_ft.stage1[228]`` to ``u_ft.stage1[242]`` (SI)
   * - synthesised cells
     - 81,053
     - 80,965
   * - cell area
     - 14,092.2 um2
     - 14,089 um2
   * - wire length
     - 974,066 um
     - 991,970 um
   * - power
     - 115.8 mW
     - 115.3 mW
   * - static IR drop
     - 0.44% VDD (3.1 mV), 0.48% VSS (3.3 mV)
     - 0.44% VDD (3.1 mV), 0.48% VSS (3.3 mV)
   * - port skew at SS, clk
     - 13.8 ps
     - 9.7 ps
   * - bench, 12 runs
     - 44.7 s of simulation
     - 59.5 s of simulation, beside 11 threads of the same run, against the aim of 40 s
   * - coverage, mutants
     - 99.6% / 99.6%, 30 of 30, 20 of 20
     - 99.6% / 99.6%, 30 of 30, 20 of 20

Both worst paths moved with the new placement.
The setup path is the 24-bit ``available`` subtract of slot 0, which the derivative's plan names beside E4; E4 is no longer the worst.
The hold path is a scan link between two station 1 flops of the feedthrough, timed in func as well, since the SI pins are not cut there.
Hold at FF is 2.3 ps less than in run s5 and stays short of the 10 ps repair margin that the derivative's plan asks for; release 1.x has no such margin among its limits.

The bench's simulation time rose from 44.7 s to 59.5 s. About 2.3 s of it is the cases added to ``dr10_park_race`` (measured alone); the rest follows the machine's load, since the bench ran beside the run's other checks on 11 threads.

Not checked in this run: the latency faults (planted only at a release), the models (``make model``, outside the sign-off), and the DRC windows beyond the command's one draw.
