Placement with SLOTS = 6
========================

Run of ``make place picture`` at commit 04b99ab, 8 threads, about 4 minutes.

Synthesis counted 75,874 cells. Each slot takes about 3,730 cells.
The core is 247.2 x 164.4 um (40,649 um2) at 51.9% starting utilisation.
After timing-driven placement the utilisation is 56.5% and SLVT cells are 7.5% of 82,366.

.. code-block:: text

   slack_ps   endpoint
   4.8        g_slot[4].u_slot.available[23]$_DFF_P_/D
   15.7       g_slot[4].u_slot.available[22]$_DFF_P_/D
   43.6       g_slot[3].u_slot.used[7]$_SDFF_PP0_/D
   45.6       u_sched.group_index[52]$_DFF_P_/D

Worst setup slack is +4.8 ps and total negative slack 0, with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - d2e0e40 (SLOTS = 8)
     - 04b99ab (SLOTS = 6)
   * - cells placed
     - 96,687
     - 82,366
   * - WNS (ps)
     - -107.7
     - +4.8
   * - TNS (ps)
     - -959.7
     - 0
   * - utilisation after placement
     - 57.0%
     - 56.5%
   * - SLVT share
     - 9.1%
     - 7.5%

Not checked in this run: clock tree, hold, routing and extraction.
The ``available`` path is still the worst one, with 5 ps to spare before the clock tree.
