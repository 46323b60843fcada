Release 2.1: the seven configurations from a clean checkout
============================================================

A clean clone of 4df7ca6 with an empty build folder (a link to a new folder
under ``/var/cache``) ran ``make release CPUS=0-7 THREADS=8`` and exited
0 after 10,333 s. It rebuilt releases 1.0 to 1.3, the 2.0 grade, release 1.4
and release 2.1, and ran each configuration's whole sign-off with the
release bars and the project's own checks:

::

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-status: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-stall: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-power: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-fast-power: 30 passed; not applicable: frozen, antenna, levels, faults

In all seven reports ``release`` is true, ``not_run`` is empty and ``lock``
passed, and ``record`` passed 16 of 16 items: each run's 14 recorded figures
equal those in ``runs/signoff.csv``, and no figure is missing on either side. ``rebuilt``
found the Liberty views of each release and the LEF equal to the committed
ones, so the rebuilt 2.1 views equal ``views/pse_ss_2.1.lib`` and
``views/pse_ff_2.1.lib``. The rebuilt 1.0 layout equals its release
checksums (``make eco-base-check``), the rebuilt 1.1 layout its own
(``make eco-release-check``), the rebuilt 1.2 DEF and netlist equal release
run 013's (``make stall-base-check``), and the rebuilt 1.4 DEF and netlist
equal the release checksums of 1.4 (``make power-release-check``). The rebuilt 2.1 DEF, netlist and GDS are
the same files as those of a separate build of 4df7ca6 on this machine with
the same thread count, whose views in turn equal the committed 2.1 views.
Every 2.1 check of ``make fast-power-own-checks`` (the macro gate report,
the core clock points and the gating check with their bad cases among them)
and the count wrap with its mutant case passed, with every bad case failing
as intended.

The 2.1 checks of the release, from its log, shortened; the figures after
the verdicts of some lines are from the same check's report:

::

   MACRO GATES PASS    to the flops' mean at SS: -2.0 to +7.1 ps (limit 10.0)
   bad case: the 1.4 macro pins failed as expected      (+16.3 ps, bank 0 rclk)
   bad case: the negative enable slack failed as expected
   CORE CLOCK PASS     worst hold 8.21 ps at point alone fast func (into macros)
   bad case: the weak tree failed as expected
   bad case: the 2.0 clock pin failed as expected
   PASS 1 runs, every macro clock pin gated by its enable
   bad case: the open read gate of the 2.1 netlist failed on bank 0 rclk alone as expected
   TRANSITIONS PASS    cand_ 20.9, dec_ 25.0, reg_ 25.3, scan_ 30.0 ps at SS
   Verdict: EQUIVALENT (exit 0)       routed 2.1 netlist against the 1.4 RTL
   PASS  slvt: 18.6 % of cells, at most 28 %
   PASS  spare cells: 656 in 41 groups, every check passed
   COUNT-WRAP PASS 38 reads, 70198 completions
   bad case: mutant 7 failed on the count as expected

A first start of the same command, from a clone under ``/var/cache``, was
stopped after the 1.0 sign-off: that clone had no locked limits beside it,
so its ``lock`` check had nothing to compare (SIGNOFF PASS with 29 checks,
``lock`` not applicable). This run's clone sat where the locked limits are
found, and ``lock`` passed in all seven reports.

The two grades at 842 ps
------------------------

Release 2.0 and release 2.1 are both the 1.1875 GHz grade; 2.1 has the
function of 1.4, with the macro clocks gated. Sign-off figures are from
``build/signoff/release-fast`` and ``build/signoff/release-fast-power``;
power by part is summed from each run's instance report
(``power/instances.tsv``); skew, macro pins, insertion, pin load, chains and
spares come from the project's checks and views of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (1.3 function)
     - 2.1 (1.4 function)
   * - power at TT, workload activity
     - 113.75 mW
     - 62.76 mW
   * - standard cells
     - 7.43 mW
     - 7.35 mW
   * - cost banks' typical views (8)
     - 52.24 mW
     - 6.34 mW
   * - mode-record buffers' typical views (2)
     - 6.69 mW
     - 1.67 mW
   * - stated macro power
     - 47.40 mW
     - 47.40 mW
   * - setup ``func``, SS / TT / FF
     - +29.0 / +126.6 / +173.4 ps
     - +25.0 / +127.9 / +165.6 ps
   * - setup ``shift``, SS / TT / FF
     - +3,511.6 / +3,657.7 / +3,738.3 ps
     - +3,459.8 / +3,621.7 / +3,711.8 ps
   * - hold ``func``, SS / TT / FF
     - +21.1 / +12.7 / +4.3 ps
     - +23.1 / +14.4 / +8.5 ps
   * - hold ``shift``, SS / TT / FF
     - +21.1 / +12.7 / +4.3 ps
     - +23.1 / +14.4 / +8.5 ps
   * - cells, synthesised / placed and routed
     - 45,237 / 54,751
     - 44,994 / 55,101
   * - synthesised cell area (floorplan check)
     - 6,712.7 um2
     - 6,687.4 um2, 48.66%
   * - cell area, routed, and utilisation of the core
     - 8,286.1 um2, 63.2%
     - 8,322.9 um2, 63.3%
   * - SLVT share of cells
     - 16.5% (9,038)
     - 18.6% (10,243)
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.27% / 2.17%
     - 0.99% / 0.97%
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 26.0 / 22.9 ps
     - 18.8 / 16.8 ps
   * - macro clock pins against the flops' mean, SS
     - ungated
     - -2.0 to +7.1 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 171.9 / 209.9 ps
     - 185.5 / 216.3 ps
   * - ``core_clk`` pin capacitance, SS view
     - 12.64 fF
     - 6.82 fF
   * - ``cfg_clk`` pin capacitance, SS view
     - 2.79 fF
     - 7.99 fF
   * - cycles per superblock
     - 342
     - 342
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 60 flops
     - 554 / 550 / 60 flops
   * - spare cells
     - 656 in 41 groups, none in use, within 22.8 um of every site
     - 656 in 41 groups, none in use, within 22.6 um of every site

The insertion and pin capacitance come from the rebuilt SS views, which
equal the committed ones. On 2.1, the macro gate report gives every gated
macro pin's transition at TT at most 31.3 ps and the enables' slack at
least +119.6 ps of setup at SS and +102.7 ps of hold at FF; hold into the
macro pins is 57.6 / 26.3 / 8.5 ps at SS / TT / FF (``make hold-classes`` on
run 023, whose recorded sign-off figures this run repeats).
Behind an encoder core's clock tree over 40 to 110 ps the worst hold is
+8.21 ps, and every output switches within 30.0 ps at SS (``cand_`` 20.9,
``dec_`` 25.0, ``reg_`` 25.3, ``scan_`` 30.0 ps). The routed netlist is
EQUIVALENT to the 1.4 RTL with the unused spares left out.

The synthesised cell counts are sign-off's, which leave out the ten macros
that the synthesis log counts (45,004 for 2.1).

DRC draws
---------

Besides the default draw of each sign-off run, the 2.1 layout, built from
4df7ca6 in the development tree with the same command and thread count and
with views equal to the committed ones, ran ``signoff run
signoff/pse-fast-power.toml --only drc`` for the default draw and for seeds
1 to 12, each with its own ``--out`` (``build/signoff/pse-fast-power`` and
``build/signoff/drc21-seedN``), three at a time with two cores each, on
cores 8 to 14 beside this run. Every draw passed with no violation in a
judged rule, in 867 to 981 s:

::

   PASS  drc          3 of 3 items passed, 934 s     (seed 9)
           note: the deck ran on 54 of the die's 270 windows; --seed draws others

A first batch of the default draw and seeds 1 to 5, started six at a time,
passed too; it was run again three at a time, and the figures above are the
second batch's. The thirteen draws read 190 of the 270 windows.
``make fast-power-drc-windows`` lists the 80 that none read with what lies
in them (``runs/023-drc-windows.txt``): 19 of them hold logic cells, 63 lie
mostly over a macro, and 6 hold neither.

CI
--

``.ci/run`` with an empty HOME (``env -i`` with only ``PATH`` set) passed
20 of 20 steps on a clean clone of 4df7ca6 in 883 s of step time (887 s
with the package installation) on the default eight cores, on the machine
before this one. On a clean clone of c399c26, which adds the DRC windows
file above and differs from 4df7ca6 in run records alone, it passed 20 of 20
steps in 1,107 s (1,115 s) with ``CPUS=8-14 THREADS=7``, on seven cores
beside the release run:

::

   cases        PASS      8 s
   model        PASS      3 s
   reset-x      PASS      5 s
   function     PASS    201 s
   eco-function PASS    156 s
   spares-design PASS      9 s
   spare-checks PASS     11 s
   stall-design PASS      9 s
   stall-checks PASS     10 s
   fast-function PASS    175 s
   count-wrap   PASS      5 s
   power-design PASS      8 s
   gating       PASS      8 s
   fast-power-function PASS    191 s
   pin-points   PASS      2 s
   flow         PASS     50 s
   equivalence  PASS    106 s
   early        PASS    131 s
   floorplan    PASS     13 s
   vt-mix       PASS      6 s
   total 1107 s
   20 passed, 0 failed

On a clean clone of a4d8b71, which adds this record, the README and the
release history to c399c26, it passed 20 of 20 steps again in 1,018 s of
step time (1,023 s with the package installation) alone on the default eight
cores of this machine, 15% more step time than the 883 s of 4df7ca6 on
the machine before it.

The 2.1 function step runs the bench with coverage and mutants on the 1.4
RTL, which 2.1 shares, in place of the 1.4 function step; 1.4 keeps its
lock and design step. The flow, equivalence, early sign-off, floorplan and
Vt mix steps run on 2.1 with its 842 ps constraints.
