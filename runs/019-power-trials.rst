Release 1.4: trial of the gated macro clocks
============================================

The 1.3 sources with ``eco/power/rtl.patch`` applied (``build/power/src``)
were synthesised with ``constraints/pse_func.sdc`` at 941 ps and laid out on
the released outline and pins by the 1.0 stages (``make power-place`` and
``make power-views``), with scan flops, clock gates, the 41 spare groups, the
5% derate and 28 ps of setup uncertainty, and with ``GATED_MACRO_CLOCKS=1``
for the tree stage. The trials were judged at placement at SS against the 5%
bar (-47 ps) and held to the synthesised-area budget of ``doc/plan.rst`` (at
most 6,734.4 um2). The flow's figures come from its own reports
(``reports/place_timing.txt``, ``reports/final_timing.txt``), which time with
the placement estimate or the flow's own extraction, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Synthesised cells
     - Synthesised area (um2)
     - Starting utilisation
     - Placed WNS, SS
     - SLVT at placement
     - Final setup SS / hold SS / hold FF (flow)
     - Skew at the flops, SS
   * - T1
     - 18 macro clock gates, balanced mapping, released pins, port buffers
       held; each macro's buffer on a net of the tree
     - 44,340
     - 6,617.0
     - 48.15%
     - +5.2 ps
     - 9.5%
     - +25.1 / +23.3 / +8.3 ps
     - 35.7 ps
   * - T2
     - the macros' buffers on one branch off the root buffer's net
     - 44,340
     - 6,617.0
     - 48.15%
     - +5.2 ps
     - 9.5%
     - +26.6 / +23.7 / +8.8 ps
     - 22.3 ps

The synthesised area is the floorplan check's, with the scan flops swapped
in. The gates cost 22.2 um2 against the 1.0 netlist (6,594.8 um2), and the
placement comes 2.8 ps below 1.0's (+8.0 ps) on a lane sum path, so the
balanced mapping of the base grade was kept. The enable paths of the
18 gates are not among the worst paths at placement.

In T1 the tree stage found the 18 macro clock pins through their gates,
took the gates' clock inputs off ``core_clk`` while the register tree was
built and hung them afterwards on one clock buffer a macro. Every gate became
``ICGx1_ASAP7_75t_L`` with a pin buffer of its own, chosen for a transition
within 60 ps at SS. The gate and its buffers add about 85 ps, so the search
took each macro's buffer from a net three levels above a leaf:

::

   g_bank\[0\].u_bank.u_regfile: 2 gated clock pins on clkbuf_macro_0 (BUFx16f_ASAP7_75t_L) under clknet_leaf_2_core_clk, pin buffers BUFx8_ASAP7_75t_L, -0.1 ps from the flops' mean, slew 37.1 ps
   g_bank\[4\].u_bank.u_regfile: 2 gated clock pins on clkbuf_macro_4 (BUFx4_ASAP7_75t_L) under clknet_leaf_0_core_clk, pin buffers BUFx6f_ASAP7_75t_L, +0.3 ps from the flops' mean, slew 43.9 ps
   g_mode\[0\].u_mode_buffer.u_ram: 1 gated clock pins on clkbuf_macro_8 (BUFx12f_ASAP7_75t_L) under clknet_leaf_2_core_clk, pin buffers BUFx12f_ASAP7_75t_L, +8.7 ps from the flops' mean, slew 25.0 ps

T1 met timing at every corner in the flow and at sign-off, but the clock
check failed:

::

   core_clk flops            8312     191.4     210.0     227.2     -18.6     +17.1
   core_clk skew among the flops 35.7 ps
   FAIL core_clk: skew among the flops 35.7 ps, above 30 ps

The latest flops (``u_decision_store.part``, the lane registers of the north
west) all lie below ``clknet_leaf_2_core_clk``, a net two levels under the
root on which six of the ten macro buffers hung. Each buffer there slowed
that net's own loads by 1.1 to 2.3 ps, so the flops below it came about
10 ps late. Two runs with the tree builder's skew bound tightened from 25 to
15 and to 10 ps built the same tree, with 34.5 ps at the flops after
routing, and were not kept. In T2 the ten macros share one branch buffer
driven from the net of the root buffer, which slows every flop alike, and
each macro has a buffer of its own on that branch (``doc/plan.rst``). The
flops then span 194.8 to 217.1 ps at SS, 22.3 ps, and the macro pins arrive
3.6 to 16.3 ps after the flops' mean (1.3: -3.9 to +10.6 ps), with 26.4 to
46.3 ps of transition at SS and at most 32.0 ps at TT. The enable paths of
the 18 gates keep at least 127.0 ps of setup slack at SS and 98.8 ps of hold
slack at FF (``make power-macro-gates``). T2 is the 1.4 layout. T1 built again
at 12 threads gave the same final DEF as at 8, and so did T2's tree stage.

Power
-----

The flow has no power report, so the trial's power was predicted from the
duties that ``make gating-duty`` counts on the 1.3 RTL over the workload run
(``doc/plan.rst``), and the first whole sign-off of T1
(``build/signoff/power-try1``) was read against it:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.3, run 015 (mW)
     - Predicted (mW)
     - Sign-off of T1 (mW)
   * - standard cells
     - 6.86
     - about 6.9
     - 6.73
   * - bank views, internal (clock pins and accesses)
     - 45.78
     - 5.07
     - 5.05
   * - buffer views, internal
     - 5.72
     - 1.32
     - 1.32
   * - macro views, pin nets and leakage
     - 1.38
     - 1.38
     - 1.38
   * - stated macro power
     - 42.00
     - 42.00
     - 42.00
   * - total
     - 101.74
     - about 56.7
     - 56.48

Each bank view's internal power fell from 5.72 to 0.63 mW, which is
2.86 mW times the duties of its two pins (10.5% and 11.5%), and each
buffer's from 2.86 to 0.66 mW (23.2%). The standard cells draw 0.13 mW
less than in 1.3, although 28 clock buffers were added, because the macro
pins' loads of 25 fF each now switch only in the cycles that their gates
pass.

The same sign-off run passed every check but two. ``rebuilt`` found no
committed 1.4 views yet, and ``record`` found no ``pse-power`` rows in
``runs/signoff.csv``. Setup slack was +32.6 ps at SS and hold slack +23.8 ps
at SS, and the power figure ``power_mw`` was 56.48 mW against the goal of
80 mW. Run 020 gives the record sign-off of T2 and its checks.

Mutants
-------

The sign-off's mutant draw on the 1.4 RTL leaves three mutants alive, two
of which survive in 1.3 too (mutant 7 there, the count's bit 11, here mutant
8; and mutant 107, a lane register that captures the same value a cycle
later). The new one, mutant 7, holds ``lead[1]`` of bank 3 at 0 in the
scheduler's ``lead <= 3'd4`` term, in the cone of that bank's read gate
alone, so the gate also opens for a lead of 6, taken as 4, in a cycle in
which the bank is not read. That changes the power only, and no port shows
it. The gating check kills it: ``make gating-check-mutant7`` rebuilds the
mutant in a copy of the 1.4 sources (``tests/gating/mutant7.patch``), and
over the workload run bank 3's ``rclk`` has 1,296 edges in 1,284 enabled
cycles, 12 cycles in which the gate opened without a read, while the other
17 pins count as on the 1.4 RTL. Every other bench run kills it too, with 3
to 32 such cycles.
