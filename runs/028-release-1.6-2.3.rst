Releases 1.6 and 2.3 from a clean checkout
==========================================

A clean clone of b230f56 with an empty build folder (a link to a new folder
under ``/var/cache``), beside the development tree so that the lock is
compared, ran ``make release CPUS=0-7 THREADS=8`` and exited 0 after about
136 minutes (14:35 to 16:51 UTC). b230f56 differs from the release commit
4411cfe only in the README, ``doc/integration.rst``, ``doc/releases.rst`` and
the records of run 027; no file that the build, the checks or the sign-off
read is changed. The run built releases 1.6 and 2.3 from the RTL, ran each
configuration's whole sign-off with the release bars, one at a time, and the
project's own checks:

::

   SIGNOFF PASS pse-admit: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_superblock_cycles=342 synth_cells=44081 ... cell_area_um2=8388.4 ... power_mw=57.161 period_ns=0.941 setup_slack_ns=0.037799 hold_slack_ns=0.007991 ...
   1.6 checks: 16 targets passed
   COUNT-WRAP PASS 38 reads, 70198 completions, count bits 0 to 15 each set at its first set point, 0xffff read, wrap to 0 at 65536
   bad case: mutant 7 failed on the count as expected
   the trees run failed on the 1.5 RTL and the core_reset run on the 1.4 RTL, at 941 and 842 ps, as expected
   SIGNOFF PASS pse-fast-admit: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_superblock_cycles=342 synth_cells=44486 ... cell_area_um2=8377.7 ... power_mw=63.474 period_ns=0.842 setup_slack_ns=0.021298 hold_slack_ns=0.008003 ...
   2.3 checks: 18 targets passed
   COUNT-WRAP PASS 38 reads, 70198 completions, count bits 0 to 15 each set at its first set point, 0xffff read, wrap to 0 at 65536
   bad case: mutant 7 failed on the count as expected

In both reports ``release`` is true, ``not_run`` is empty, ``lock`` passed
(0 of 91 locked files missing or changed, no pending row off the locked
list), and ``record`` passed 16 of 16 items: each run's 14 recorded figures
equal the rows of run 027 in ``runs/signoff.csv``. ``rebuilt`` found the
LEF and the SS and FF Liberty views of each grade equal to the committed
ones. The rebuilt DEF, netlist, GDS, SPEF, LEF and Liberty views of both
grades are the same files (by SHA-256) as those of run 027's build in the
development tree, made with the same thread count:

::

   1.6  final.def 16eb9b6e41f75845  final.v 7310b6340247f165  final.gds 9b03b63b274cf6d5
   2.3  final.def fc51e2d4baed9b05  final.v 5b6906cc79fe078d  final.gds 1baec8a97c16b706
   (first 16 hex digits of each SHA-256)

Among the checks, with every bad case failing as intended:

::

   worst hold 6.05 ps at point x4 fast func (input ports), scan_in[2] to ...   (1.6, CORE CLOCK PASS)
   worst hold 6.79 ps at point x4 fast func (flop to flop), ...                 (2.3, CORE CLOCK PASS)
   to the flops' mean at SS: -6.1 to +5.4 ps (limit 10.0)                       (2.3, MACRO GATES PASS)
   bad case: bank 0 rclk moved to +16.3 ps failed as expected                   (2.3)
   bad case: the ungated 1.3 RTL failed on all 18 pins as expected              (1.6)
   bad case: the 1.3 view read as the new one failed in every port group as expected   (both)
   SCAN PASS 16 chains                                                          (both)
   RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset      (both)

Sign-off's mutant check passed on both with survivors 7, 8 and 109, as in
run 027. The extra DRC draws (seeds 1 to 3) are not part of ``make
release``; they were run on the same layouts in run 027.

Releases 1.0 to 2.2 are not part of this run: release run 026 signed off
1.5 and 2.2 at e04f9a8, and release run 024 the earlier seven at 4df7ca6.

CI at 4411cfe passed 14 of 14 steps in run 027; the commit of this record
changes no file that CI runs.
