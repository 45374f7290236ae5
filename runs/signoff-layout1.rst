Sign-off run on the first gated layout
======================================

The sign-off command ran on the filled layout of commit 622ee68 with every check but design, bench, coverage and mutants (``--only``, 8 threads, ``build/so-layout``).
The layout had the scan-port gates and the outline sized with the scan flops.
The flow's own timing on extracted wires gave +32.1 ps setup at SS and +4.6 ps hold at FF.

Passed: size, placement, grid, equiv, lvs, parasitics, slack, corners, rtl, macros, gatesim (24 items), drc, power, ir, routing and clocks.
The sign-off timing read +43.5 ps setup at SS and +2.9 ps hold at FF.

Failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], rel_addr[0], rel_addr[1]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 84 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_core.stage1 (clk), ...
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 21 pins over; worst g_slot[1].u_slot.g_beat[1].u_gate.u_cell/SE 0.397 ns (at most 0.32)
           fail port_buffers: 100 ports meet logic with no buffer or pad between: hub_rsp_valid, reg_ack, reg_addr[10], ...
   FAIL  constrained  17 of 19 items passed
           fail output_delay/shift: 15 outputs have no set_output_delay: scan_out[10], ...
   FAIL  sdc          20 of 21 items passed
           fail read/shift: constraints/shift.sdc:37: port 'scan_out\[([1-9]|1[0-5])\]' not found

Diagnosis and fixes:

- structure and crossings: the configuration had no entries for the lockup latch, the byte-address bits and the register-port handshake. Each now has one (commit 1a230ef).
- port buffers: the flow placed no buffer at the ports. Repairs had left 1,668 ports on a buffer by chance and 100 on logic. ``flow/port_buffers.tcl`` now puts a buffer at every port that switches at timing-driven placement (1,736 in one run) and again at global route where a repair took one out (44).
- slew: the 21 clock-gate SE pins hang on the ``scan_en`` tree. Its nets are constant under case analysis, and the layout tool's repair passes constant nets by. A first fix (``-case_ports`` and a 10% slew margin) left one net of ten loads at 0.330 ns. The global-route repair now runs with the case analysis on ``scan_en`` lifted (commit ec98bc4).
- sdc and constrained: the sign-off command's SDC reader refused ``get_ports -regexp``, so ``scan_out[1]`` to ``[15]`` had no output delay in shift. ``shift.sdc`` now names them.

.. list-table::
   :header-rows: 1

   * - Figure
     - this run
     - after the fixes (flow's own timing, run f2)
   * - ports on logic
     - 100
     - 0 (checked by sign-off electrical on an earlier f2 layout)
   * - worst slew on the scan_en tree (ns)
     - 0.397
     - no violator in the flow's extraction with the case analysis lifted
   * - SS setup, extracted (ps)
     - +32.1
     - +43.8
   * - FF hold, extracted (ps)
     - +4.6
     - +5.4

The goals check could not run here, since the bench was left out; that is expected of a ``--only`` run.
