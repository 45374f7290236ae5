Routing run rt
==============

Run ``rt``, from synthesis to GDS in an empty folder, on the scripts committed in 582e6d7 and the RTL of 1a48137, 6 threads.
The routing notes (Violet-HOST routing notes, section "Run rt") give every stage's figures. This record keeps the decisions.

A first pass on the floorplan of 04b99ab reached global routing with +42.2 ps setup at SS and +8.0 ps hold at FF, and then the detailed router found no access to any of the 2,959 macro signal pins.

Diagnosis: every macro origin lay off the 48 nm M4 track grid in y, so the 24 nm pins missed the tracks.

Fix: the floorplan rounds the core margin to 2.16 um and the core height to whole multiples of 2.16 um (rows and M4 pitches), keeps the edge rows flush, moves the other macros onto the tracks, and stands each FIFO's pin edge 3 nm east of an M5 track.
A FIFO column 7 nm east of an M5 track had left 615 router violations at its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass
     - run rt
   * - router violations after detailed routing
     - no access to macro pins
     - 0
   * - SS setup, extracted (ps)
     - not reached
     - +73.6
   * - FF hold, extracted (ps)
     - not reached
     - +1.8
   * - gcell edges short of tracks
     - 0
     - 0
   * - cells without fill and taps
     - -
     - 92,206 (8,064 hold cells)

Not run on this layout: the sign-off command, a scan flush simulation, and equivalence of the routed netlist.
FF hold of +1.8 ps lies under the 5 ps repair margin.
