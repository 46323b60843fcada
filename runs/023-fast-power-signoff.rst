Release 2.1: record sign-off of the 842 ps layout with gated macro clocks
=========================================================================

Run 022's trial T4 is the 2.1 layout. This run is the whole sign-off of
``signoff/pse-fast-power.toml`` on it with the committed 2.1 views, made
with ``--record``, which added the ``pse-fast-power`` rows to
``runs/signoff.csv``; the rows of the other configurations are unchanged. It
ran in about 13 minutes with ``-j 8`` into ``build/signoff/pse-fast-power``.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  slack        45 of 45 items passed, 260 s
   PASS  bench        16 of 16 items passed, 448 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  drc          3 of 3 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 715 s
           note: survivor 7 (all): .../fast-power/src/rtl/pse_sched.sv:220: u_sched.g_bank[3].lead[1] stuck at 0 in 'lead <= 3'd4', ...
           note: survivor 8 (all): .../fast-power/src/rtl/pse_reg_port.sv:247: bit 11 of 'clear ? 16'd0 : done_count' stuck at 0, ...
           note: survivor 107 (control): .../fast-power/src/rtl/pse_merge_lane.sv:180: g_lane[1].u_lane.late[12] stuck at 1
   PASS  clocks       16 of 16 items passed, 734 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_superblock_cycles=342 synth_cells=44994 ... cell_area_um2=8322.9 ... power_mw=62.765 period_ns=0.842 setup_slack_ns=0.024966 hold_slack_ns=0.008454
   SIGNOFF PASS pse-fast-power: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack
-----

The worst of the register and port ends, against release 2.0 (run 017):

.. list-table::
   :header-rows: 1

   * - Check
     - 2.0, SS / TT / FF
     - 2.1, SS / TT / FF
   * - setup, ``func``
     - +29.0 / +126.6 / +173.4 ps
     - +25.0 / +127.9 / +165.6 ps
   * - setup, ``shift``
     - +3,511.6 / +3,657.7 / +3,738.3 ps
     - +3,459.8 / +3,621.7 / +3,711.8 ps
   * - hold, both modes
     - +21.1 / +12.7 / +4.3 ps
     - +23.1 / +14.4 / +8.5 ps

Hold by class (``make hold-classes`` on this run), SS / TT / FF, with 2.0 in
brackets: port inputs 61.0 / 40.1 / 30.1 ps (60.4 / 37.9 / 27.8), port
outputs 89.3 / 61.4 / 44.5 ps (83.4 / 54.1 / 39.0), register to register
23.1 / 14.4 / 8.6 ps (21.1 / 12.7 / 7.3), clock gate enables
110.1 / 73.8 / 52.0 ps (115.0 / 77.9 / 56.1), into macro pins
57.6 / 26.3 / 8.5 ps (49.8 / 21.2 / 4.3), out of macro pins 222.7 ps at SS
and 198.8 ps at FF, synchronisers 34.6 / 21.5 / 13.6 ps. The macro pins
now sit near the flops' mean, and hold into them is 4.2 ps better at FF than
in 2.0.

Power
-----

Power at TT over the workload run is 62.76 mW against the goal of 80 mW, the
static drop 0.99% on ``VDD`` and 0.97% on ``VSS``:

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0 (mW)
     - 1.4 (mW)
     - 2.1 predicted (mW)
     - 2.1 (mW)
   * - standard cells
     - 7.43
     - 6.76
     - about 7.4
     - 7.35
   * - cost banks' typical views (8)
     - 52.24
     - 6.14
     - 6.86
     - 6.34
   * - mode-record buffers' typical views (2)
     - 6.69
     - 1.62
     - 1.81
     - 1.67
   * - stated macro power
     - 47.40
     - 42.00
     - 47.40
     - 47.40
   * - total
     - 113.75
     - 56.51
     - about 63.5
     - 62.76

The parts are summed from sign-off's instance report
(``power/instances.tsv``). The 203 port buffers that ``BUFFER_EVERY_OUTPUT``
added are in the standard cells' figure.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - From
   * - ``core_clk`` skew at the flops, SS / FF
     - 26.0 / - ps
     - 18.8 / 16.8 ps
     - ``make clock-skew`` (sign-off: 18.2 ps)
   * - macro pins against the flops' mean, SS
     - (ungated)
     - -2.0 to +7.1 ps
     - ``make fast-power-macro-gates``
   * - macro pin transition, TT
     - 
     - at most 31.3 ps
     - same
   * - gate enable slack, setup SS / hold FF
     - 
     - at least +119.6 / +102.7 ps
     - same
   * - ``core_clk`` insertion in the SS view, min / max
     - 171.9 / 209.9 ps
     - 185.5 / 216.3 ps
     - ``make fast-power-liberty-compare``
   * - ``core_clk`` insertion in the FF view, min / max
     - 104.6 / 132.8 ps
     - 110.4 / 135.0 ps
     - same
   * - ``core_clk`` pin load, SS
     - 12.64 fF
     - 6.82 fF
     - SS view
   * - ``cfg_clk`` pin load, SS
     - 2.79 fF
     - 7.99 fF
     - SS view

``make fast-power-macro-gates`` applies the 2.1 rule to the three corners:

::

   to the flops' mean at SS: -2.0 to +7.1 ps (limit 10.0)
   transition at TT: at most 31.3 ps (limit 60.0)
   enable slack, slow: setup at least +119.6 ps, hold at least +211.7 ps
   enable slack, typical: setup at least +324.9 ps, hold at least +144.0 ps
   enable slack, fast: setup at least +440.5 ps, hold at least +102.7 ps
   MACRO GATES PASS

and fails on the 1.4 reports, as its bad case, at +16.3 ps on bank 0's read
pin, and on a 2.1 report with one enable slack set to -1.0 ps.

The core clock check at 842 ps uses points made from the 2.1 SS view
(``scripts/core_clock_points.py``): each leaf of the released points carries
4.64 fF more on ``core_clk`` and 3.37 fF less on ``cfg_clk``, so that the
core's trees see 1.3's pins, and the sweep gives 42.7 to 105.3 ps at the
``core_clk`` pin at SS. Every hold end is positive, the worst +8.21 ps (FF,
into the mode buffers), and the check passes; the weak tree and the 2.0 SS
view's 12.64 fF pin fail. A first try gave each leaf the ``core_clk``
difference on both clocks; the ``cfg_clk`` pin of 2.1 loads 7.99 fF against
4.62 fF in 1.3, and the x4 point then reached 110.4 ps there and failed, so
the wrapper now takes a load for each clock.

The ``cfg_clk`` tree is longer than 2.0's (insertion +41 to +48 ps at SS) and
its pin heavier. The register port has about 2 ns of margin on ``cfg_clk``
and no target covers its insertion, so this is listed, not changed.

Checks on the layout
--------------------

Each target of ``make fast-power-own-checks``, every 2.1 check and bad case, ran on this
layout, and ``make fast-power-count-wrap fast-power-count-wrap-bad`` the
count wrap on the 2.1 sources at 842 ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF abstract (``fast-power-lef-check``)
     - equal to ``views/pse.lef``; a copy with the outline changed fails
   * - Liberty against 2.0 (``fast-power-liberty-compare``)
     - no pin or arc added or removed; the largest move is ``scan_out[10]``'s
       transition, 252.6 to 24.2 ps at SS; the three bad copies fail
   * - output transitions against 1.3, SS
     - ``cand_ready`` 20.9, decision port 25.0, register port 25.3,
       ``scan_out`` 30.0 ps; the swapped views fail in every group
   * - spare cells
     - 656 in 41 groups, none in use, every site within 22.6 um; the PLACED
       copy and the small bad layouts fail
   * - scan chains
     - chains 0 to 13 of 554 flops, chain 14 of 550, chain 15 (``cfg_clk``)
       of 60, the 82 spare flops passed over; the live-clock copy fails
   * - equivalence of the routed netlist with the 1.4 RTL, unused spares out
     - EQUIVALENT; the mutant and the spliced spare are NOT-EQUIVALENT
   * - gating check over the workload on the routed netlist
     - every pin's edges equal its enabled cycles (1,260 to 2,814 of 12,152); a copy with
       bank 0's read gate enable on a tie-high net fails on that pin alone
       (12,152 edges in 1,284 enabled cycles)
   * - scan shift, reset from X, latency (gated monitor)
     - 16 chains shift; outputs known after every reset; at most 10 cycles
       (limit 11); each bad case fails
   * - clock check
     - 18.8 ps at SS, 16.8 ps at FF (limit 30); the placed database fails
   * - Vt mix
     - SLVT 16.6% at placement, 18.6% final (limit 28%)
   * - floorplan
     - 48.66% of the free core (6,687.3 um2 x 1.12), outline 177.876 x
       148.230 um
   * - delivered SDC and model checks
     - every row within 1 ps and 5 ps; the bad copies fail
   * - core clock
     - as above
   * - count wrap
     - passes; mutant 7's copy fails

Of the sign-off's three surviving mutants, 8 (the count's bit 11) is killed
by ``make fast-power-count-wrap-bad`` and 7 (bank 3's read gate opened in
cycles without a read) by ``make gating-check-mutant7``, which runs on the
1.4 sources, the same files as 2.1's; 107 captures the same value a cycle
later in every case the interface allows (run 006).

Cells: 44,994 synthesised cells by sign-off's count, 55,101 routed with the
spares, 8,322.9 um2 of routed cell area and 63.3% core utilisation.
