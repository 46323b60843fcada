Releases 1.5 and 2.2 from a clean checkout
==========================================

A clean clone of e04f9a8 with an empty build folder (a link to a new folder
under ``/var/cache``), beside the development tree so that the lock is
compared, ran ``make release CPUS=0-7 THREADS=8`` and exited 0 after about
102 minutes (01:48 to 03:30 UTC). It built releases 1.5 and 2.2 from the RTL,
ran each configuration's whole sign-off with the release bars, one at a
time, and the project's own checks:

::

   SIGNOFF PASS pse-reg: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_superblock_cycles=342 synth_cells=43834 ... cell_area_um2=8278.3 ... power_mw=57.214 period_ns=0.941 setup_slack_ns=0.03489 hold_slack_ns=0.006985 ...
   1.5 checks: 16 targets passed
   COUNT-WRAP PASS 38 reads, 70198 completions, count bits 0 to 15 each set at its first set point, 0xffff read, wrap to 0 at 65536
   bad case: mutant 7 failed on the count as expected
   the core_reset run failed on the 1.4 RTL at 941 and 842 ps as expected
   SIGNOFF PASS pse-fast-reg: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_superblock_cycles=342 synth_cells=44956 ... cell_area_um2=8437 ... power_mw=63.628 period_ns=0.842 setup_slack_ns=0.040417 hold_slack_ns=0.00794 ...
   2.2 checks: 18 targets passed
   COUNT-WRAP PASS 38 reads, 70198 completions, count bits 0 to 15 each set at its first set point, 0xffff read, wrap to 0 at 65536
   bad case: mutant 7 failed on the count as expected

In both reports ``release`` is true, ``not_run`` is empty, ``lock`` passed,
and ``record`` passed 16 of 16 items: each run's 14 recorded figures equal
the rows of run 025 in ``runs/signoff.csv``. ``rebuilt`` found the Liberty
views and the LEF equal to the committed ones. The rebuilt DEF, netlist and
GDS of both grades are the same files (by SHA-256) as those of run 025's
build in the development tree, made with the same thread count.

Among the checks, with every bad case failing as intended:

::

   MACRO GATES PASS                                   (2.2)
   to the flops' mean at SS: -2.0 to +6.4 ps (limit 10.0)
   worst hold 8.40 ps at point alone fast func (flop to flop), ...   (1.5, CORE CLOCK PASS)
   worst hold 8.70 ps at point alone fast func (flop to flop), ...   (2.2, CORE CLOCK PASS)
   bad case: the list of added arcs without its last line failed as expected   (both)
   bad case: the ungated 1.3 RTL failed on all 18 pins as expected
   bad case: bank 0 rclk moved to +16.3 ps failed as expected
   bad case: the 2.0 clock pin failed as expected
   SCAN PASS 16 chains                                (both)
   RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset   (both)

Releases 1.0 to 1.4, 2.0 and 2.1 are not part of this run: release run 024
rebuilt and signed them off at 4df7ca6.

CI
--

``.ci/run`` with an empty HOME (``env -i`` with only ``PATH`` set, and
``CPUS=8-14 THREADS=7``) passed 14 of 14 steps on a clean clone of e04f9a8
in 1,583 s of step time (1,595 s with the package installation), on seven
cores, of which its first six minutes ran beside the end of the release
run:

::

   cases        PASS     11 s
   model        PASS      4 s
   reset-x      PASS     22 s
   function     PASS    295 s
   core-reset-before PASS    346 s
   fast-function PASS    303 s
   count-wrap   PASS     20 s
   gating       PASS     17 s
   pin-points   PASS      5 s
   flow         PASS     90 s
   equivalence  PASS    168 s
   early        PASS    262 s
   floorplan    PASS     28 s
   vt-mix       PASS     12 s
   total 1583 s
   14 passed, 0 failed

The function steps run the bench with coverage and mutants on 1.5 and 2.2,
and ``core-reset-before`` the bench's ``core_reset`` run on the 1.4 RTL,
which must fail, at both periods. The flow, equivalence, early sign-off,
floorplan and Vt mix steps run on 2.2 with its 842 ps constraints.
