Release 1.2: spare cells and the clock repair of 1.1
=====================================================

Release 1.2 adds spare-cell groups to the base layers and moves the clocks
of the 1.1 flops back in line with the others, as one more change on the
1.1 routed database before fill (``make spares-layout``). This run is the
first whole sign-off of ``signoff/pse-spares.toml`` on the final 1.2
layout, made with ``--record``, which added the ``pse-spares`` rows to
``runs/signoff.csv``; the rows of 1.0 and 1.1 are unchanged.

::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       7 of 7 items passed, 392 s
           note: placement: frozen.except allows 1 changes
           note: logic: frozen.except allows 82 changes
   PASS  slack        45 of 45 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  drc          3 of 3 items passed, 1716 s
           note: 36944 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1811 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse-spares: 30 passed; not applicable: antenna, levels, faults, record

Clock repair
------------

In 1.1 the 16 ``core_rdata[31:16]`` flops hung on a buffer under their 1.0
gate and arrived at 268 ps at SS, 22 ps after the latest other flop, and the
16 count flops loaded the leaves of the core reset stage (15 to 25 sinks)
and its neighbour. Path reports of ``cand_ready`` put 8 ps of its 24.7 ps in
the clock of the reset stage's flop and 17 ps in the reset nets: the count's
reset tap on the stage's first inverter (its load from 0.6 to 1.5 fF, +10 ps)
and the wires of two reset nets that the 1.1 router had moved (+5 ps).

The repair was reached in six layout rounds, each judged on the 1.2 Liberty
views against 1.0:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - ``cand_ready`` late, SS
     - ``core_clk`` insertion max, SS
   * - 1.1
     - (release 1.1)
     - +24.7 ps
     - +23.2 ps
   * - 1
     - gate clones, leaf copies on the original leaves' nets, reset tap moved
     - +13.5 ps
     - within 5 ps
   * - 2
     - clone sizes without the 5.7 fF doubled clock input; leaf copies on a
       branch that clocks no port register
     - +8.1 ps
     - +0.0 ps
   * - 3
     - the two reset nets routed again
     - +6.8 ps
     - +0.0 ps
   * - 4
     - their 1.0 wires put back through a DEF of the design
     - +8.1 ps
     - +0.2 ps
   * - 5
     - round 3, with a copy of the cfg_clk gate's own leaf buffer ahead of
       its clone, and small buffers ahead of sized-up 1.1 taps
     - +7.0 ps
     - +0.0 ps
   * - 6
     - round 5, with the tap on the ``dec_ready`` port left in place
     - +6.9 ps
     - +0.0 ps

Round 4 was dropped: the router routed four of the six restored nets again,
and ``cand_ready`` came out worse. In round 5 the small buffer ahead of the
``dec_ready`` tap brought its SS hold back but moved its setup arcs by 9 to
12 ps, so round 6 left that tap as 1.1 had it. Round 6 is the layout of this
run. Its clock repair report:

::

   clone            copies                               master                 clock input               flops  moved    without   released      moved
   clkfix_gate_0    u_reg_port.u_core_rdata_gate.u_icg   ICGx5_ASAP7_75t_SL     clknet_leaf_25_core_clk      16     16   247.5 ps   248.7 ps   251.6 ps
   clkfix_gate_1    u_reg_port.u_rdata_gate.u_icg        ICGx8DC_ASAP7_75t_SL   clkfix_branch_clk_1          16     16    76.6 ps    76.6 ps    77.9 ps
   clkfix_leaf_2    clkbuf_leaf_51_core_clk              BUFx8_ASAP7_75t_L      clknet_leaf_26_core_clk      13     10   253.1 ps   253.1 ps   254.4 ps
   clkfix_leaf_3    clkbuf_leaf_50_core_clk              BUFx8_ASAP7_75t_L      clknet_leaf_26_core_clk      12      6   251.9 ps   251.9 ps   253.1 ps
   removed: eco_clkbuf_0
   reset pins moved from net1488 to net1493: eco_tap13939/A

(Arrivals estimated on placement wires at SS.) The reset stage's first
inverter drives its 1.0 load again, and its net has its 1.0 wires.

Change figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - cells added
     - 624 (goal at most 900); 665 apart from filler in the project's count:
       656 spares, 2 gate clones, 1 branch buffer, 2 leaf copies, 4 tap
       buffers (this row first gave 666 and 5 tap buffers, the figures of
       round 5; release run 013 counted the same layout again)
     - ``frozen``; ``make spares-cells``
   * - cells removed, resized, moved
     - 1 (``eco_clkbuf_0``, under ``except``), 0, 0
     - ``frozen``; ``make spares-cells``
   * - 1.0 cells moved, resized, removed
     - 0, 0, 0 of 57,589
     - ``make spares-cells`` against ``build/eco/start.def``
   * - nets routed again
     - 143 (the flow routed 67 again: 41 tie nets, 26 others)
     - ``frozen``; ``reports/eco_rerouted.txt``
   * - spare cells
     - 656 in 41 groups, every site within 22.4 um of a group centre
     - ``make spare-cells``
   * - scan chains
     - as 1.1 (chain 2 584, chain 15 60); 82 spare flops passed over
     - ``make scan-sim``

The sign-off figure of added cells and the project's cell count differ in
what they count; both lie within the goal. The logic key counts each added
spare flop as a new register (82 changes), so ``spare_g*_sdf_*`` stands
under ``except`` with ``eco_clkbuf_0``; every other cell is held to it.

Timing
------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.1 (run 011)
     - Release 1.2 (this run)
   * - setup ``func`` SS / TT / FF
     - +31.4 / +177.0 / +234.7
     - +31.1 / +177.0 / +234.0
   * - setup ``shift`` SS / TT / FF
     - +3,356.2 / +3,549.1 / +3,657.4
     - +3,367.4 / +3,556.6 / +3,662.8
   * - hold, both modes, SS / TT / FF
     - +15.0 / +10.6 / +6.1
     - +15.0 / +10.6 / +6.2

Power at TT is 101.7 mW, the static IR drop 2.03% on ``VDD``, and sign-off's
skew at the flops 26.3 ps with the port registers within 14.0 ps of the mean.

Own checks
----------

``make spares-own-checks`` on the final layout, with the hold by class read
from this run:

::

   RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset
   scan flops passed over (tied, no load): 82; SCAN PASS 16 chains
   latency: 1700 nodes, at most 10 cycles, limit 11
   core_clk skew among the flops 27.4 ps (SS, limit 30), 20.9 ps (FF); CLOCK PASS
   PASS  slvt: 11.7 % of cells, at most 28 %
   views-sdc-check: PASS every row within 1 ps
   model-check: PASS every row within 5 ps
   worst hold 6.72 ps at point x4 fast func (flop to flop); CORE CLOCK PASS
   hold by class: classes under 2 ps: 0
   the abstract of the 1.2 layout equals views/pse.lef

``make spare-cells`` passes every group, ``make spares-cells`` passes with
no 1.0 cell changed, ``make spares-equivalence`` proves the routed netlist
equal to the patched RTL with 656 spares left out and the two gate clones
folded (the 1.1 mutant and a spare spliced before ``reg_ack`` are found
unequal), and ``make spares-arc-targets`` ends OPEN with six pins in
``signoff/pending``.

DRC beyond the sample
---------------------

On the final 1.2 layout, and before the release run,
``signoff run signoff/pse-spares.toml --only drc --seed N`` ran for seeds 5
to 9, each with its own ``--out`` and at most three draws at a time (this
run's own draw among them). ``make spares-drc-windows`` places each run's
window GDS on the die's 18 x 15 grid and lists every window that no run
read; its output is kept in ``runs/012-drc-windows.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Markers in stock rules (not judged)
     - Windows not read by the runs above
   * - default draw (this run)
     - PASS, 0 violations
     - 36,944 in 14 rules
     - 54
   * - ``--seed 5``
     - PASS, 0 violations
     - 37,320 in 13 rules
     - 40
   * - ``--seed 6``
     - PASS, 0 violations
     - 35,417 in 14 rules
     - 26
   * - ``--seed 7``
     - PASS, 0 violations
     - 36,940 in 14 rules
     - 18
   * - ``--seed 8``
     - PASS, 0 violations
     - 37,126 in 14 rules
     - 11
   * - ``--seed 9``
     - PASS, 0 violations
     - 36,804 in 14 rules
     - 12

The six draws read 161 different windows of 270, and no marker lies in a
judged rule. Of the 109 windows that none read, 73 lie mostly over a macro
(the mode buffers in columns 2 to 5 and 12 to 15, rows 3 to 11, and the cost
banks), 41 hold logic cells (many of them at the core's edges and in the
macros' channels, up to 487 cells in column 0 row 5), three hold only filler
and taps at the core's edge, and one holds only a spare group. Those 109
windows are not checked.
