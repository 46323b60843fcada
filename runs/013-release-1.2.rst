Release 1.2
===========

Release 1.2 is commit 7efc0bb. A fresh checkout of it with an empty build
folder ran ``make release CPUS=0-7 THREADS=8``, which rebuilt release 1.0
from RTL to GDS and views, ran ``signoff run signoff/pse.toml --release``
and the 1.0 checks, held the rebuilt 1.0 layout to the release 1.0
checksums, built the 1.1 change on that database through GDS and views, ran
``signoff run signoff/pse-status.toml --release`` and the 1.1 checks, held
the rebuilt 1.1 layout to the release 1.1 checksums, then built the 1.2
spares and clock repair on the 1.1 database before fill through GDS and
views, ran ``signoff run signoff/pse-spares.toml --release`` and the 1.2
checks. The three runs left nothing open (``not_run`` empty and ``release``
true in each report), and ``make`` exited 0 after 77 minutes.

::

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-status: 31 passed; not applicable: antenna, levels, faults
   ...
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       ...
           note: placement: frozen.except allows 1 changes
           note: logic: frozen.except allows 82 changes
   PASS  drc          3 of 3 items passed
           note: 36944 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pse-spares: 31 passed; not applicable: antenna, levels, faults

The lock check passed in all three runs, so ``rtl/`` and ``tb/`` are those
of release 1.0. The record check found each configuration's rows of
``runs/signoff.csv`` (16 of 16 each), those of ``pse-spares`` written by
run 012. The rebuilt check found the 1.2 Liberty views equal to
``views/pse_ss_1.2.lib`` and ``views/pse_ff_1.2.lib`` (0 entries differ)
and the LEF abstract equal to ``views/pse.lef``, so the 1.2 layout is that
of run 012.

Base layouts
------------

``make eco-base-check`` found the rebuilt 1.0 DEF and netlist equal to those
of release run 009, and ``make eco-release-check`` found the rebuilt 1.1 DEF
and netlist equal to those of release run 011 (``final.def: OK``,
``final.v: OK`` in each; a copy with one line changed failed). The 1.2
change therefore starts from the released 1.1 layout.

1.2 change
----------

The frozen check was judged against ``build/spares/start.def``, the 1.1
routed database before fill: ports, pins, pin order, outline, placement and
logic show 0 changes beyond the two ``except`` names (``eco_clkbuf_0``,
removed because its flops move to the read data gate's clone, and
``spare_g*_sdf_*``, the 82 spare flops that the logic key counts as new
registers). It counts 624 cells added (goal at most 900), 1 removed (goal
at most 1), 0 resized, 0 moved and 143 nets routed again.

``make spares-cells`` counts 665 cells added apart from 244,745 filler
cells: 656 spares, 2 gate clones (``clkfix_gate_0``, ``clkfix_gate_1``),
1 branch buffer, 2 leaf copies and 4 tap buffers; ``eco_clkbuf_0``
removed as listed; and none of the 57,589 cells of the 1.0 start DEF
moved, resized or removed. ``make spare-cells`` passes every group: 656
spare cells in 41 groups (g00 to g40), each with the full mix of 11 kinds,
1,353 inputs on their own group's tie-low net, every spare fixed in the
core and clear of the macro halos, and every site within 22.437 um of a
group centre (limit 25 um; the worst site at (94.257, 1.215) in ROW_0,
nearest g02).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - cells after routing, filler aside (sign-off)
     - 54,082
     - 54,289
     - 54,953
   * - cell area
     - 8,132.2 um2
     - 8,161.9 um2
     - 8,258.0 um2
   * - spare cells
     - none
     - none
     - 656 in 41 groups
   * - setup ``func``, SS / TT / FF
     - +31.4 / +178.7 / +236.3 ps
     - +31.4 / +177.0 / +234.7 ps
     - +31.1 / +177.0 / +234.0 ps
   * - setup ``shift``, SS / TT / FF
     - +3,371.7 / +3,559.6 / +3,664.8 ps
     - +3,356.2 / +3,549.1 / +3,657.4 ps
     - +3,367.4 / +3,556.6 / +3,662.8 ps
   * - hold ``func``, SS / TT / FF
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.2 ps
   * - hold ``shift``, SS / TT / FF
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.2 ps
   * - power at TT, workload
     - 101.7 mW
     - 101.7 mW
     - 101.7 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 2.03% / 1.94%
     - 2.03% / 1.94%
   * - SLVT share after routing
     - 11.8%
     - 11.8%
     - 11.7%
   * - ``core_clk`` skew at the flops, SS (clock check / sign-off)
     - 27.2 / 25.3 ps
     - 49.5 / 47.6 ps
     - 27.4 / 26.3 ps
   * - ``core_clk`` skew at the flops, FF (clock check)
     - 21.0 ps
     - 32.6 ps
     - 20.9 ps
   * - port registers from the mean, SS (sign-off)
     - 11.2 ps
     - 14.8 ps
     - 14.0 ps
   * - ``core_clk`` insertion in the SS view, min / max
     - 187.5 / 230.0 ps
     - 187.5 / 253.2 ps
     - 187.6 / 230.0 ps
   * - ``cand_ready`` clock-to-output, SS, late
     - 586.5 ps
     - 611.3 ps (+24.7)
     - 593.4 ps (+6.9)

Timing, power and IR figures are those of the three sign-off reports of
this run, the skew of the project's clock check (``make clock-skew`` and the
1.1 and 1.2 own checks) and of sign-off's ``clock_skew`` figure, the SLVT
share of ``make vt-mix-final`` and its 1.1 and 1.2 twins, and the insertion
and ``cand_ready`` arcs of ``make spares-arc-targets``, which reads the
Liberty views. In all three releases the worst setup path at SS runs from
``g_lane[1].u_lane.descriptor_lambda[0]`` to ``g_lane[1].u_lane.symbol[142]``,
the worst hold at SS ends at the scan input of
``g_lane[0].u_lane.record_strip[1]``, and the worst hold at FF runs from
``u_cand_in.records[80]`` to ``wd_in[24]`` of mode buffer 0.

Own checks of 1.2
-----------------

Their result lines, shortened:

::

   the abstract of the 1.2 layout equals views/pse.lef
   both configurations name eco/design.json
   RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset
   scan flops passed over (tied, no load): 82; SCAN PASS 16 chains
   latency: 1700 nodes, at most 10 cycles, limit 11
   core_clk skew among the flops 27.4 ps (SS), 20.9 ps (FF); CLOCK PASS
   PASS  slvt: 11.7 % of cells, at most 28 %
   views-sdc-check: PASS every row within 1 ps, PASS the constraints are the same
   model-check: PASS every row within 5 ps
   worst hold 6.72 ps at point x4 fast func (flop to flop); CORE CLOCK PASS
   hold by class: classes under 2 ps: 0
   PASS  spare cells: 656 in 41 groups, every check passed
   PASS  665 cells added, at most 900; none moved; 1 removed as listed; 57589 base cells unchanged
   PASS  656 cells left out, as expected; PASS  2 clones folded, as expected
   eco equivalence: build/spares/flow/final.v equals the RTL with 656 spare cells left out,
     and the mutant and the spliced spare were found unequal
   liberty-compare against 1.0: pins added 0, removed 0; arcs added 32, moved 240 (SS), 159 (FF)
   liberty-compare against 1.1: pins added 0, removed 0; arcs added 0, moved 280 (SS), 171 (FF)
   missed on 6 pins, 6 of them listed in signoff/pending; ARC TARGETS OPEN

Every bad case that the release runs failed as intended: a configuration
naming another design file; the spare check's bad cases (a group short of a
flop, an input left floating, a site 30 um from every group); the scan
script's spare flop with a live clock and with a load, and a cut chain; the
delayed write of the latency check; the changed budget and misspelt port of
the delivered-SDC check; the FF view timed as SS; the weak clock tree of the
core-clock check; the 1.1 layout against the 1.2 skew limit; the drop and
fold scripts' cases; the 1.1 views against the arc targets; and a changed
copy of the 1.1 layout against its checksums. The cell script's bad cases
(a moved, a resized and a removed 1.0 cell) run in CI, not in the release.

The scan chains have the lengths of 1.1: chains 0, 1 and 3 to 13 hold 552
flops, chain 2 holds 584, chain 14 holds 545 and chain 15 (``cfg_clk``) 60;
every chain passes the scan shift simulation of the routed 1.2 netlist.

Hold by class on 1.2
--------------------

``make hold-classes`` on this run's 1.2 sign-off folder, worst hold slack in
ps; the two modes give the same figures but for ``shift`` port inputs at FF
(29.5, ``cfg_rst_n``):

.. list-table::
   :header-rows: 1

   * - Class
     - SS
     - TT
     - FF
   * - port inputs
     - 67.6
     - 43.2
     - 30.0
   * - port outputs
     - 85.3
     - 57.5
     - 42.1
   * - register to register
     - 15.0
     - 10.6
     - 8.3
   * - clock gate enables
     - 130.6
     - 87.8
     - 63.3
   * - into macro pins
     - 49.1
     - 21.6
     - 6.2
   * - out of macro pins
     - 226.6
     - (not reported)
     - 210.2
   * - synchronisers
     - 36.4
     - 23.6
     - 14.7

Behind an encoder core's clock tree (``make core-clock`` on the 1.2 views and
netlist), the worst hold over the signed-off range of clock pins is
+6.72 ps, flop to flop at point x4, FF, ``func``; CORE CLOCK PASS.

DRC beyond the sample, continued
--------------------------------

After this run, and on its 1.2 layout (the same as run 012's),
``signoff run signoff/pse-spares.toml --only drc --seed N`` ran for seeds
10 to 15, and for seeds 5 to 9 again, since their folders of run 012 were
no longer there; each had its own ``--out`` and four threads, three at a
time. Every draw passed with 0 violations; seeds 5 to 9 gave the marker
counts of run 012 again, and seeds 10 to 15 gave 35,680 to 38,259 markers
in 14 to 16 rules that stock blocks break too, which are not judged.
``make spares-drc-windows`` on the default draw of this run and seeds 5 to
15 (output kept in ``runs/013-drc-windows.txt``):

::

   build/signoff/drc12-seed10/drc: 54 windows, 4 not read before
   ...
   build/signoff/drc12-seed15/drc: 54 windows, 4 not read before
   different windows read: 190 of 270
   unread windows: 80, 22 with logic cells, 61 mostly macro, 4 with neither

Seeds 10 to 15 added only 4 to 6 new windows each, so further draws read
little more. The 80 windows that none read are not checked; the most logic
in one of them is 236 cells (column 17, row 2, at the core's east edge).

Open
----

Six pins of the 1.2 Liberty views miss the arc targets against 1.0 by more
than 5 ps; each stands in ``signoff/pending`` with its cause (run 012 gives
the six layout rounds): ``cand_ready`` (+6.9 ps late at SS), ``dec_ready``,
``dec_valid``, ``reg_rdata[0]``, ``reg_rdata[8]`` and ``scan_in[2]``.

CI
--

``.ci/run`` on a clean clone of 7efc0bb with an empty environment
(``env -i``, ``CPUS=8-15``) passed 12 of 12 steps in 1,350 s of test time,
while the machine also ran the first attempt of this release. On the
commit that adds this record, 3670cef, a clean clone with ``env -i`` and
``CPUS=0-7`` passed 12 of 12 steps in 743 s of test time, alone on the
machine.

A first attempt of this run, started on the same commit, was cut off with
the machine after its 1.0 sign-off and before the 1.1 sign-off; this run
began again from an empty build folder.
