Port buffers, reset removal and macro clock pins
================================================

The first routed layout (run 002, banks off the grid) met setup and hold in
the flow, and the sign-off groups slack, electrical and clocks were run on
it. Setup at SS came out at +26.2 ps and hold at FF at +10.2 ps in the
functional mode, against +14.8 ps and +10.6 ps in the flow, but four kinds
of fault were found.

.. list-table::
   :header-rows: 1

   * - Check
     - Found
     - Cause
   * - slew at SS, both modes
     - 61 pins over 320 ps, worst 434 ps
     - the ``scan_en`` buffer tree, which the repairs after placement left
       alone because the port is held by case analysis in both modes
   * - port buffers
     - 11 ports meet logic directly
     - no buffer on the resets, ``cand_valid``, ``cand_header``,
       ``cand_ready``, ``dec_ready``, ``reg_ack`` and some ``scan_out``
   * - removal, shift mode
     - -77.8 ps at SS, -47.6 ps at FF, at the four reset synchroniser flops
     - shift mode times ``core_rst_n`` and ``cfg_rst_n`` as ports of their
       clocks, while the functional constraints that the flow repaired
       against have no hold side on them
   * - clock pin slew at TT
     - 13 pins over 60 ps, worst 147 ps
     - the macros' clock pins (25 fF each) were hung on the nearest leaf
       net, four of them on one leaf

The fixes are in the flow. Every repair now buffers the ``scan_en`` tree as
well. Before the clock tree is built, each port that switches and meets
logic gets a buffer (491 ports, as the placed design has the candidate
data pins straight at their flops). The stages behind the tree add the hold
side of the reset inputs on their clocks, so hold repair pads them. Each
macro gets a clock buffer of its own beside its pins, driven from the net
above the nearest leaf buffer of flops.

A trial with a hold margin of 20 ps at the tree and global route in place
of 10 ps took about twice the hold buffers and 3.4% more cell area, and the
same endpoints still missed hold after detailed routing. They were the
flops on the leaf nets that carried macro clock pins, so the margin stays
at 10 ps and the macro pins moved to their own buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, FF
     - ECO stage
     - Cells
     - Cell area (um2)
   * - run 002, sign-off
     - +26.2 ps
     - +10.2 ps
     - 
     - 53,771
     - 8,110.6
   * - port buffers, resets, macro pins on leaf nets
     - +17.4 ps
     - +2.0 ps
     - 78 hold buffers
     - 55,218
     - 8,214.4
   * - macro pins on own buffers
     - +15.4 ps
     - +8.3 ps
     - no edit
     - 53,054
     - 8,031.6

The last two rows are the flow's own figures on extracted wires, and both
came from the netlist synthesised from the RTL of that day (44,640 cells),
which replaced the 44,037-cell netlist of run 002.
