Run s4: whole sign-off of release 1.1 with the DRC pending row
==============================================================

Run s4 is ``make signoff SIGNOFF_THREADS=11`` on commit c55d459, with ``signoff/pending`` as commit 3872ebd holds it: the one row ``violet_host:drc:windows``, whose reason starts with ``tool:``.
The run compares its figures with ``runs/signoff.csv`` and writes nothing to it.
The build folder was empty at the start of the day, and ``make gds eco-synth`` on commit a9df815 had rebuilt release 1.0's database, the ECO and the GDS from committed files in 6 minutes.
The GDS has run e1's sha256 (``abaccf99``).
Make found every layout stage up to date, ran the project's own checks and the hand-off views with the timing model check at SS, TT and FF, and then the whole sign-off command.
It took 38 minutes, for about 17 of them beside the DRC stand-in at 3 or 4 threads.

The sign-off command gave **SIGNOFF PASS**: 31 checks passed; antenna and levels had nothing to judge, and faults are planted only at a release (``runs/signoff-s4-excerpts.txt``).
``record`` held all 19 figures equal to the record of run s3, and ``frozen`` passed 6 of 6 items against release 1.0's routed database.
The drc check drew seed 0, the release run's 94 windows, passed with 0 judged violations, and noted that nothing fails under the pending row:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1034 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 88106 markers lie in 13 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row violet_host:drc:windows in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS violet_host: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Record (run s3)
     - Run s4
   * - setup slack at SS
     - +48.3 ps
     - +48.3 ps
   * - hold slack at FF
     - +8.5 ps
     - +8.5 ps
   * - ``synth_cells``
     - 76,750
     - 76,750
   * - power
     - 113.86 mW
     - 113.86 mW
   * - timed endpoints
     - 84,885
     - 84,885

The bench ran the 12 runs of the sign-off list in 40 s of processor time, against 64 s in run s3 and 50 s in CI on commit 27b1fea; the figure follows the machine's load.
The pending row stays, because the command's draws still leave 70 windows after 46 draws (``runs/drc-windows.rst``).
