Release 1.4: record sign-off of the gated macro clocks
======================================================

Run 019's layout T2 is the 1.4 layout. This run is the whole sign-off of
``signoff/pse-power.toml`` on it with the committed 1.4 views, made with
``--record``, which added the ``pse-power`` rows to ``runs/signoff.csv``; the
rows of 1.0 to 1.3 and 2.0 are unchanged. It ran in 783 s with ``-j 8`` into
``build/signoff/pse-power``.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        45 of 45 items passed, 239 s
   PASS  bench        16 of 16 items passed, 504 s
   PASS  clocks       16 of 16 items passed, 653 s
   PASS  power        4 of 4 items passed, 658 s
   PASS  drc          3 of 3 items passed, 692 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 777 s
           note: survivor 7 (all): .../power/src/rtl/pse_sched.sv:220: u_sched.g_bank[3].lead[1] stuck at 0 in 'lead <= 3'd4', in the logic of g_bank[3].u_bank.u_read_gate.enable ...
           note: survivor 8 (all): .../power/src/rtl/pse_reg_port.sv:247: bit 11 of 'clear ? 16'd0 : done_count' stuck at 0, ...
           note: survivor 107 (control): .../power/src/rtl/pse_merge_lane.sv:180: g_lane[1].u_lane.late[12] stuck at 1
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_superblock_cycles=342 synth_cells=44330 ... cell_area_um2=8235.8 ... power_mw=56.515 period_ns=0.941 setup_slack_ns=0.034771 hold_slack_ns=0.007712
   SIGNOFF PASS pse-power: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack by mode and corner against release 1.3 (run 015), the worst of the
register and port ends:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3, SS / TT / FF
     - 1.4, SS / TT / FF
   * - setup, ``func``
     - +31.1 / +176.7 / +233.6 ps
     - +34.8 / +154.6 / +216.4 ps
   * - setup, ``shift``
     - +3,367.0 / +3,556.2 / +3,662.5 ps
     - +3,493.7 / +3,636.1 / +3,716.8 ps
   * - hold, both modes
     - +15.0 / +10.6 / +6.2 ps
     - +23.5 / +15.4 / +7.7 ps

Power at TT is 56.51 mW against the goal of 80 mW and 1.3's 101.74 mW, and
the static drop 1.03% on ``VDD`` and 0.91% on ``VSS``. The banks' views draw
6.14 mW and the buffers' 1.62 mW, against 46.87 and 6.01 mW in 1.3, and the
standard cells 6.76 mW; ``doc/integration.rst`` gives the parts.

Of the sign-off's three surviving mutants, 8 and 107 survive on 1.3 as
mutants 7 and 107. Mutant 8 is the count's bit 11, which
``make power-count-wrap-bad`` kills on the 1.4 sources (the test's patch is
still named after 1.3's mutant 7), and 107 captures the same value a cycle
later in every case the interface allows (run 006). Mutant 7 opens bank 3's
read gate in cycles without a read, which changes the power alone;
``make gating-check-mutant7`` kills it (run 019).

Project checks
--------------

``make power-own-checks`` ran every 1.4 check and bad case on this layout
(16 targets passed, 386 s on eight cores), with hold by class read from this
run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF abstract
     - equal to ``views/pse.lef``; a copy with its outline changed fails
   * - Liberty against 1.3
     - no pin or arc added or removed; 3,182 tables at SS and 3,140 at FF
       moved by over 1 ps; the renamed pin, falling arc and cut view fail
   * - output transitions against 1.3, SS
     - every port group within 1.3's worst: ``cand_ready`` 21.4 (29.8),
       decision port 96.7 (125.0), register port 107.9 (153.1),
       ``scan_out`` 246.6 (268.6) ps; the views read the other way round fail
   * - spare cells
     - 656 in 41 groups, every site within 22.9 um of a group; a spare
       PLACED fails, and the small bad layouts fail
   * - scan chains, traced and shifted
     - chains 0 to 13 of 554 flops, chain 14 of 550, chain 15 of 60, every
       ``scan_out`` true, the 82 spare flops passed over; a spare flop with a
       live clock and a cut chain fail
   * - equivalence of the routed netlist with the 1.4 RTL
     - EQUIVALENT with the 656 spares left out; a mutant and a spliced
       spare are found unequal
   * - reset from X
     - every output known after every reset; the copy without the
       ``out_valid`` reset fails
   * - latency, the monitor on the ungated ``core_clk``
     - 1,700 nodes, at most 10 cycles against 11; the delayed write fails
   * - clock check
     - ``core_clk`` skew at the flops 22.3 ps at SS and 16.7 ps at FF
       against 30; the placed database without a tree fails
   * - gated macro clock pins (``make power-macro-gates``)
     - 18 pins, each behind ``ICGx1_ASAP7_75t_L`` and a pin buffer, +3.6 to
       +16.3 ps from the flops' mean at SS, at most 32.0 ps of transition at
       TT, enable slack at least 127.0 ps (setup, SS) and 98.8 ps (hold, FF)
   * - gating check, workload on the routed netlist
     - every pin's edges equal its enabled cycles; the open read gate and
       mutant 7 fail
   * - Vt mix
     - SLVT 9.5% at placement and 9.5% final (5,189 of 54,636 cells)
   * - floorplan
     - 6,617.0 um2 x 1.12 over 15,392.9 um2 = 48.15%
   * - delivered SDC and model checks
     - pass; the changed budget, the misspelt port and the FF view timed as
       SS fail
   * - encoder-core clock (``make core-clock``)
     - slew at the clock pins 43.0 to 105.8 ps at SS over the points of
       ``scripts/core_clock_points_power.txt``; every hold end positive, at
       least 8.77 ps (flop to flop, FF); the weak tree fails
   * - count wrap on the 1.4 sources
     - the count wraps at 65,536; the copy with bit 11 held at 0 fails

Hold by class (``make hold-classes``), SS / TT / FF, with 1.3 in brackets:
port inputs 59.4 / 45.2 / 30.1 ps (68.0 / 43.2 / 30.0), port outputs
79.6 / 53.9 / 37.3 ps (84.9 / 57.5 / 41.3), register to register
23.5 / 15.4 / 8.6 ps (15.0 / 10.6 / 8.3), clock gate enables
135.1 / 92.5 / 65.1 ps, into macro pins 60.5 / 29.1 / 7.7 ps
(49.1 / 21.6 / 6.2), out of macro pins 242.6 ps at SS, synchronisers
36.2 / 23.4 / 14.9 ps.

The 1.4 ``core_clk`` pin loads 8.86 fF at SS against 11.46 fF in 1.3, so
the points of ``scripts/core_clock_points.txt`` reach only 39.1 to 94.4 ps
of slew at it. The 1.4 points add the 2.7 fF difference to each leaf's other
sinks, so that the same trees give the pin the base grade's 40 to 110 ps,
and the block is signed off over that range.

DRC
---

Besides the default draw of this run, seeds 1 to 12 ran on the same layout,
each with its own ``--out`` (``build/signoff/drc14-seedN``), three at a
time; seeds 7 to 12 ran on three cores beside the release run. Every draw
passed with no violation in a judged rule:

::

   PASS  drc          3 of 3 items passed, 794 s     (seed 4)
           note: the deck ran on 54 of the die's 270 windows; --seed draws others

The thirteen draws read 182 of the 270 windows. ``make power-drc-windows``
lists the 88 that none read with what lies in them
(``runs/020-drc-windows.txt``): 29 of them hold logic cells, 64 lie mostly
over a macro, and 4 hold neither.
