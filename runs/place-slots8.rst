Placement with SLOTS = 8
========================

Run of ``make place picture`` at commit d2e0e40, the first whole RTL, 8 threads.

The first synthesis of the whole RTL, from the working tree just before d2e0e40, counted 87,123 cells against the 50,000 of the plan.
The slots took about 4,350 cells each with their share of dispatch, and ``u_sched`` 33,536.
This run placed 96,687 cells, taps and end caps included. Its synthesis count and core size were not kept.
Timing-driven placement ended at -107.7 ps worst slack and -959.7 ps total.

.. code-block:: text

   slack_ps   endpoint
   -107.7     g_slot[2].u_slot.available[23]$_DFF_P_/D
   -85.9      g_slot[2].u_slot.available[22]$_DFF_P_/D
   -73.5      g_slot[5].u_slot.available[23]$_DFF_P_/D
   -52.7      u_watch.u_way2.u_macro/ce_in
   -24.2      u_watch.steal_write$_SDFF_PP0_/D

Diagnosis:

- 16 of the worst 20 paths end in the slot's ``available`` register, ``(PUT - GET) mod limit``. The RTL added ``limit`` to the difference after the subtraction, so two 24-bit carry chains ran in series.
- The watch ways' ``ce_in`` waited for the 256-way multiplexer of the valid bits, because a release to an empty set skipped the read.

Fixes in 04b99ab:

- Both differences, ``PUT - GET`` and ``PUT + limit - GET``, are formed side by side and the borrow selects one.
- Every release reads the ways. A release to a set with no valid bit still matches nothing.
- ``SLOTS`` went from 8 to 6, the value that comes nearest 50,000 cells (see :doc:`place-slots6`).
