Release 1.4: the six configurations from a clean checkout
=========================================================

A clean clone of 7e8bceb with an empty build folder (a link to a new folder
under ``/var/cache``) ran ``make release CPUS=0-11 THREADS=12`` and exited 0
after 6,043 s. It rebuilt releases 1.0 to 1.3, the 2.0 grade and
release 1.4, and ran each configuration's whole sign-off with the release
bars and the project's own checks:

::

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-status: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-stall: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-power: 30 passed; not applicable: frozen, antenna, levels, faults

In all six reports ``release`` is true and ``not_run`` is empty, and
``record`` compared 16 of 16 figures with ``runs/signoff.csv``. ``rebuilt``
found the Liberty views of each release and the LEF equal to the committed
ones, so the rebuilt 1.4 views equal ``views/pse_ss_1.4.lib`` and
``views/pse_ff_1.4.lib``. The rebuilt 1.0 layout equals its release
checksums (``make eco-base-check``), and the rebuilt 1.2 DEF and netlist
equal release run 013's (``make stall-base-check``). The rebuilt 1.4 DEF and netlist are the same files as run 020's. Every 1.4
check of the release's list, the gating check and its two bad cases among
them, and the count wrap with its mutant case passed, with every bad case
failing as intended.

Releases 1.3 and 1.4
--------------------

Sign-off figures are from ``build/signoff/release-stall`` and
``build/signoff/release-power``; skew, insertion and chain lengths from the
project's checks and views of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - power at TT, workload activity
     - 101.74 mW
     - 56.51 mW
   * - standard cells
     - 6.86 mW
     - 6.76 mW
   * - cost banks' typical views (8)
     - 46.87 mW
     - 6.14 mW
   * - mode-record buffers' typical views (2)
     - 6.01 mW
     - 1.62 mW
   * - stated macro power
     - 42.00 mW
     - 42.00 mW
   * - setup ``func``, SS / TT / FF
     - +31.1 / +176.7 / +233.6 ps
     - +34.8 / +154.6 / +216.4 ps
   * - setup ``shift``, SS / TT / FF
     - +3,367.0 / +3,556.2 / +3,662.5 ps
     - +3,493.7 / +3,636.1 / +3,716.8 ps
   * - hold ``func`` and ``shift``, SS / TT / FF
     - +15.0 / +10.6 / +6.2 ps
     - +23.5 / +15.4 / +7.7 ps
   * - cells, synthesised / placed and routed
     - 44,286 / 54,953
     - 44,330 / 54,636
   * - cell area, routed
     - 8,258.0 um2
     - 8,235.8 um2
   * - SLVT share of cells
     - 11.7%
     - 9.5%
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 1.03% / 0.91%
   * - ``core_clk`` skew at the flops, SS / FF
     - 29.1 / 20.8 ps
     - 22.3 / 16.7 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 187.6 / 231.7 ps
     - 167.8 / 209.1 ps
   * - macro clock pins against the flops' mean, SS
     - -3.9 to +10.6 ps
     - +3.6 to +16.3 ps
   * - cycles per superblock
     - 342
     - 342
   * - scan chains 0 to 13 / 14 / 15
     - 552 (chain 2 585) / 545 / 60 flops
     - 554 / 550 / 60 flops
   * - spare cells
     - 656 in 41 groups, 11 in use
     - 656 in 41 groups, none in use, within 22.9 um of every site

The synthesised cell counts are sign-off's, which leave out the ten macros
that the synthesis log counts (44,340 for 1.4). Hold by class on 1.4, the
encoder-core clock range (+8.77 ps), the gating check with its two bad
cases and the clock check (22.3 ps at SS) equal run 020's.

A first release run
-------------------

The same command on a clean clone of 37b2fa2 had exited 2 after 6,353 s.
All six sign-off runs passed there, and the rebuilt 1.4 layout was again
run 020's, but the 1.4 core clock bad case stopped the project's checks:

::

   [ERROR ORD-2008] cannot read build/power/checks/core-clock/bad/weak/pse_core.v: No such file or directory (os error 2)
   make[2]: *** [scripts/power_checks.mk:37: power-layout-checks] Error 2

The 1.4 checks give the core clock's points on the second make's command
line, which overrode the bad case's own points, so its wrapper was built
from the 1.4 points and held no weak tree. The development tree had kept a
wrapper from before that variable was passed, so run 020 did not show it.
``scripts/core_clock.mk`` now sets the bad case's points with ``override``
(7e8bceb). On that run's build folder the 1.4 checks that had not run, and
the core clock bad case with its wrapper removed, then passed, and the
release was run again from a clean clone.

CI
--

``.ci/run`` with an empty HOME (``env -i`` with only ``PATH`` set) passed
18 of 18 steps on a clean clone of 7e8bceb in 1,245 s of step time (1,247 s
with the package installation) on cores 12 to 14 beside the release run,
and on a clean clone of e6a3493, which differs from it in documents and run
records alone, in 780 s (782 s) on the default eight cores. The eight-core
run, against 674 s in run 018:

::

   function     PASS    122 s
   eco-function PASS    129 s
   fast-function PASS    139 s
   count-wrap   PASS      1 s
   power-function PASS    142 s
   gating       PASS      3 s
   flow         PASS     41 s
   equivalence  PASS     74 s
   early        PASS     97 s
   total 780 s
   18 passed, 0 failed

The 1.4 function step runs the bench with coverage and mutants on the 1.4
RTL, and the gating step the gating check on the 1.4 RTL with the open read
gate and mutant 7.
