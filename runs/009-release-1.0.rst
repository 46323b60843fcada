Release 1.0
===========

Release 1.0 is commit a8f1680. A fresh checkout of it with an empty build
folder ran ``make release``, which rebuilds the level from RTL to GDS and
views, runs ``signoff run signoff/pse.toml --release`` and then the project's
own checks. The release bars left nothing open (``not_run`` empty and
``release`` true in the run's report), and the run ended as follows:

::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        45 of 45 items passed, 343 s
           note: paths that touch fakeram7_256x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 1109 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  mutants      2 of 2 items passed, 1213 s
           note: survivor 107 (control): rtl/pse_merge_lane.sv:180: g_lane[1].u_lane.late[12] stuck at 1
   PASS  clocks       16 of 16 items passed, 1278 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults

The layout, and with it every figure, equals that of runs 007 and 008:
setup +31.4 ps at SS in ``func`` and +3,371.7 ps in ``shift``, hold +15.0,
+10.6 and +6.1 ps at SS, TT and FF in both modes, 54,082 cells after routing
(8,132.2 um2), 101.7 mW at TT with workload activity, static drop 2.03% on
``VDD`` and 1.94% on ``VSS``, and 342 cycles a superblock.

Own checks
----------

Every own check passed and every bad case failed as intended (``make``
exited 0 after 32.5 minutes in all):

::

   RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset
   sim-start: 6 of 6 runs pass from all ones and random states
   SCAN PASS 16 chains
   latency: 1700 nodes, at most 10 cycles, limit 11
   PASS  slvt: 9.6 % of cells, at most 28 %      (placed)
   PASS  slvt: 11.8 % of cells, at most 28 %     (routed)
   PASS  utilisation: 6594.7 um2 x 1.12 / 15392.9 um2 = 47.98 %
   core_clk skew among the flops 27.2 ps         (SS; 21.0 ps at FF)
   views-sdc-check: PASS every row within 1 ps, PASS the constraints are the same
   model-check: PASS every row within 5 ps
   worst hold 6.72 ps at point x4 fast func (flop to flop)
   CORE CLOCK PASS
   hold classes under 2 ps: 0

Views
-----

The views of the release are those in ``build/views/`` of this run. The LEF
abstract and both Liberty views equal the copies in ``views/`` (the
``rebuilt`` check). The delivered SDC gave the same worst slack as the
project's constraints in both modes at SS and FF, and the Liberty views agreed
with flat timing as doc/integration.rst gives.
