Runs
====

One row per run that decided something. Slack is at SS (0.63 V, 100 C) in ``func``, with ideal clocks and estimated wires until a clock tree and routing exist.
Hold, overflow and DRC are "-" until the stage that measures them has run. The routed run is timed on extracted wires; DRC there counts the router's own violations, not the sign-off deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um2)
   * - :doc:`place-slots8`
     - d2e0e40
     - timing-driven placement
     - -107.7
     - -959.7
     - -
     - -
     - -
     - 96,687 placed
     - not kept
   * - :doc:`place-slots6`
     - 04b99ab
     - timing-driven placement
     - +4.8
     - 0
     - -
     - -
     - -
     - 75,874 synthesised, 82,366 placed
     - 40,649
   * - :doc:`route-rt`
     - 582e6d7
     - detailed route, fill, GDS
     - +73.6
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 92,206 routed
     - die 42,578
   * - :doc:`signoff-layout1`
     - 622ee68
     - detailed route, fill, GDS, sign-off without the bench
     - +43.5 (sign-off)
     - 0
     - +2.9 (FF, sign-off)
     - 0
     - 0 (router)
     - 91,964 routed
     - die 44,790
   * - :doc:`signoff-s1`
     - ec98bc4
     - detailed route, fill, GDS, whole sign-off
     - +51.1 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 (router)
     - 91,730 routed
     - die 44,790
   * - :doc:`closure-trials` (f3)
     - 0962c3e
     - detailed route, fill, GDS, sign-off timing group
     - +53.0 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router)
     - not counted
     - die 44,790
   * - :doc:`closure-trials` (f4)
     - 2c57ab0
     - detailed route, fill, GDS, own checks, hand-off views
     - +39.6 (flow)
     - 0
     - +9.1 (FF, flow)
     - 0
     - 0 (router)
     - 93,122 routed
     - die 44,790
   * - :doc:`signoff-s2`
     - 1c6335d
     - detailed route, fill, GDS, whole sign-off
     - +48.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck, 4 draws)
     - 93,122 routed
     - die 44,790
   * - :doc:`release-1.0`
     - 91480f0
     - detailed route, fill, GDS, whole sign-off at the release bars (release 1.0)
     - +48.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 93,122 routed
     - die 44,790
   * - :doc:`eco-e1`
     - acaf988
     - release 1.0 rebuilt to GDS, ECO of release 1.1, fill, GDS, sign-off without the bench (stopped)
     - +34.1 (flow)
     - 0
     - +9.1 (FF, flow)
     - 0
     - 0 (router)
     - 94,683 routed
     - die 44,790
   * - :doc:`signoff-s3`
     - 7cd1e12
     - ECO layout of release 1.1, own checks, hand-off views, whole sign-off with the record
     - +48.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,683 routed
     - die 44,790
   * - :doc:`release-1.1`
     - fd74b24
     - release 1.0 rebuilt, ECO, fill, GDS, whole sign-off at the release bars (release 1.1)
     - +48.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,683 routed
     - die 44,790
   * - :doc:`drc-windows`
     - 73f7d16
     - DRC deck on the release 1.1 layout: 13 draws of the sign-off command, and the stand-in on the 146 windows that they left
     - -
     - -
     - -
     - -
     - 0 (deck: 322 windows in the draws, 146 in the stand-in, of 468)
     - 94,683 routed
     - die 44,790
   * - :doc:`drc-windows`
     - 24ff83c
     - DRC deck on the release 1.1 layout rebuilt at a9df815: 46 draws of the sign-off command (seeds 13 to 45 added), and the stand-in on the 70 windows that they left
     - -
     - -
     - -
     - -
     - 0 (deck: 398 windows in the draws, 70 in the stand-in, of 468)
     - 94,683 routed
     - die 44,790
   * - :doc:`signoff-s4`
     - c55d459
     - whole sign-off of the release 1.1 layout with the DRC pending row, compared with the record: SIGNOFF PASS
     - +48.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,683 routed
     - die 44,790
   * - :doc:`release-1.2`
     - f9cb0ea
     - release 1.0 rebuilt from 91480f0 with its sums asserted, ECO, fill, GDS, whole sign-off at the release bars (release 1.2)
     - +48.3 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 94,683 routed
     - die 44,790
   * - :doc:`layout-r13` (p1)
     - 0883160
     - synthesis of ``rtl/`` with the parked entries to scan stitching; the stitch stage stops on setup
     - -78.5 (placed)
     - -1,716.3
     - -
     - -
     - -
     - 81,068 synthesised
     - not kept
   * - :doc:`layout-r13` (p2)
     - d63a171
     - detailed route, fill, GDS, with a setup repair at timing-driven placement; die sized at 52% over the locked bound
     - +32.6
     - 0
     - +9.1 (FF)
     - 0
     - 0 (router)
     - 81,068 synthesised
     - die 45,917
   * - :doc:`layout-r13` (p3)
     - 3850423
     - the frozen outline; the pin placer moved the pins
     - +38.3
     - 0
     - +9.6 (FF)
     - 0
     - 0 (router)
     - 81,068 synthesised
     - die 44,790
   * - :doc:`layout-r13` (p5)
     - 9c22eb4
     - release 1.0's pins from the pin plan; the sign-off command's electrical check failed on 2 station nets
     - +23.5 (flow), +33.7 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router)
     - 98,977 placed
     - die 44,790
   * - :doc:`layout-r13` (p9)
     - d40d0b8
     - p5 and the ECO stage on the routed database: 2 inverters made stronger
     - +23.5 (flow)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router)
     - 98,977 placed
     - die 44,790
   * - :doc:`signoff-s5`
     - 72df670
     - whole sign-off of run p9's layout, writing the record: SIGNOFF PASS
     - +33.7 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 98,977 placed
     - die 44,790
   * - :doc:`release-1.3`
     - 56808d8
     - release 1.3 from a clean clone: layout from ``rtl/``, ECO stage, fill, GDS, whole sign-off at the release bars
     - +33.7 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 98,977 placed
     - die 44,790
   * - :doc:`layout-q1`
     - 2e51264
     - release 1.4's RTL (the P-2 fix) by release 1.3's flow; the routed ECO stage changed no cell
     - +17.6 (flow), +30.3 (sign-off)
     - 0
     - +6.6 (FF), +6.4 (FF, sign-off)
     - 0
     - 0 (router)
     - 98,562 placed
     - die 44,790
   * - :doc:`signoff-s6`
     - 2fea358
     - whole sign-off of run q1's layout, writing the record: SIGNOFF PASS
     - +30.3 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 98,562 placed
     - die 44,790
   * - :doc:`release-1.4`
     - c92baa1
     - release 1.4 from a clean clone: layout from ``rtl/``, ECO stage, fill, GDS, whole sign-off at the release bars
     - +30.3 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 98,562 placed
     - die 44,790
