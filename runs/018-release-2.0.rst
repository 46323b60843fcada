Release 2.0: the five configurations from a clean checkout
==========================================================

A clean clone of f77c1eb with an empty build folder (a link to a new folder
under ``/var/cache``) ran ``make release CPUS=0-11 THREADS=12`` and exited 0
after 5,412 s. It rebuilt releases 1.0 to 1.3 and the 2.0 grade, and ran
each configuration's whole sign-off with the release bars and the project's
own checks:

::

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-status: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-stall: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-fast: 30 passed; not applicable: frozen, antenna, levels, faults

In all five reports ``release`` is true and ``not_run`` is empty, and
``record`` compared 16 of 16 figures with ``runs/signoff.csv``. ``rebuilt``
found the Liberty views of each release and the LEF equal to the committed
ones, so the rebuilt 2.0 views equal ``views/pse_ss_2.0.lib`` and
``views/pse_ff_2.0.lib``. The rebuilt 1.0 layout equals its release
checksums (``make eco-base-check``), and the rebuilt 1.2 DEF and netlist
equal release run 013's (``make stall-base-check``). The rebuilt 2.0 DEF and
netlist are the same files as run 017's. Every 2.0 check of ``make
fast-own-checks`` and the count wrap with its mutant case passed, with every
bad case failing as intended.

The two grades
--------------

Release 1.3 is the base grade at 941 ps and release 2.0 the 1.1875 GHz
grade at 842 ps. Sign-off figures are from ``build/signoff/release-stall``
and ``build/signoff/release-fast``; skew and chain lengths from the project's
checks in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (941 ps)
     - 2.0 (842 ps)
   * - setup ``func``, SS / TT / FF
     - +31.1 / +176.7 / +233.6 ps
     - +29.0 / +126.6 / +173.4 ps
   * - setup ``shift``, SS / TT / FF
     - +3,367.0 / +3,556.2 / +3,662.5 ps
     - +3,511.6 / +3,657.7 / +3,738.3 ps
   * - hold ``func`` and ``shift``, SS / TT / FF
     - +15.0 / +10.6 / +6.2 ps
     - +21.1 / +12.7 / +4.3 ps
   * - cells, synthesised / placed and routed
     - 44,286 / 54,953
     - 45,237 / 54,751
   * - cell area, routed
     - 8,258.0 um2
     - 8,286.1 um2
   * - SLVT share of cells
     - 11.7%
     - 16.5%
   * - power at TT, workload activity
     - 101.7 mW
     - 113.8 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 2.27% / 2.17%
   * - ``core_clk`` skew at the flops, SS / FF
     - 29.1 / 20.8 ps
     - 26.0 / 22.9 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 187.6 / 231.7 ps
     - 171.9 / 209.9 ps
   * - cycles per superblock
     - 342
     - 342
   * - superblocks per second
     - 3.11 million
     - 3.47 million
   * - scan chains 0 to 13 / 14 / 15
     - 552 (chain 2 585) / 545 / 60 flops
     - 554 / 550 / 60 flops
   * - spare cells
     - 656 in 41 groups, 11 in use
     - 656 in 41 groups, none in use, within 22.8 um of every site

The synthesised cell counts are sign-off's, which leave out the ten macros
that the synthesis log counts (45,247 for 2.0). Hold by class on 2.0 equals run 017's, and the encoder-core clock
range again gives +5.49 ps.

CI
--

``.ci/run`` on clean clones of f77c1eb with an empty HOME (``env -i`` with
only ``PATH`` set) passed 16 of 16 steps twice. Alone on the default eight
cores it took 674 s of step time (677 s with the package installation),
against 945 s at 1.3; beside the release run, on cores 12 to 14, it took
1,140 s. The eight-core run:

::

   function     PASS    130 s
   eco-function PASS    138 s
   stall-design PASS      5 s
   stall-checks PASS      4 s
   fast-function PASS    148 s
   count-wrap   PASS      2 s
   flow         PASS     41 s
   equivalence  PASS     79 s
   early        PASS    103 s
   floorplan    PASS      9 s
   vt-mix       PASS      1 s
   total 674 s
   16 passed, 0 failed

The 2.0 function step took the place of the 1.3 one, which now runs
``lock,design`` in 5 s, and the flow, equivalence, early sign-off, floorplan
and Vt mix steps run on 2.0 with its 842 ps constraints.
