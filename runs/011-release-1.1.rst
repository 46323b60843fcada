Release 1.1
===========

Release 1.1 is commit 904758c. A fresh checkout of it with an empty build
folder ran ``make release``, which rebuilt release 1.0 from RTL to GDS and
views, ran ``signoff run signoff/pse.toml --release`` and the 1.0 checks,
held the rebuilt 1.0 layout to the release 1.0 checksums, then built the ECO
of 1.1 on that database through GDS and views, ran ``signoff run
signoff/pse-status.toml --release`` and the ECO's checks. Both runs left
nothing open (``not_run`` empty and ``release`` true in each report).

::

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   PASS  frozen       5 of 5 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 1845 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pse-status: 31 passed; not applicable: antenna, levels, faults

``make`` exited 0 after 84 minutes. The lock check passed in both runs, so
``rtl/`` and ``tb/`` are those of release 1.0, and the record check found
both configurations' rows of ``runs/signoff.csv`` (16 of 16 each). The ECO
layout equals that of run 010 (``final.def`` ``9ad36a44...``), and so do its
figures.

A first attempt, from a checkout outside the project's folder, was stopped
after its 1.0 sign-off run: there the lock check had no locked copy to
compare with and gave N/A, so this run was made from a checkout beside the
project instead.

Base
----

``make eco-base-check`` found the rebuilt 1.0 DEF and netlist equal to those
of release run 009 (``final.def: OK``, ``final.v: OK``), and a copy with one
line changed failed. The ECO therefore starts from the released layout.

ECO
---

The frozen check was judged against ``build/eco/start.def``: ports, pins, pin
order, outline and placement show 0 changes. It counts 207 cells added, 0
removed, 0 resized, 0 moved and 399 nets routed again (the flow routed 239
new and changed nets again; the other nets have wires that the router moved).
The goals hold at most 440 cells added and none moved or removed, and ``make
eco-cells`` gives the same 207 apart from filler.

The routed ECO netlist is proved equal to the patched RTL (``make
eco-equivalence``), and the mutant with one new inverter made a buffer is
found unequal. Chain 2 holds 584 flops and chain 15 holds 60, and every
chain passes the scan shift simulation of the routed ECO netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 009)
     - Release 1.1 (this run)
   * - cells after routing
     - 54,082
     - 54,289
   * - cell area
     - 8,132.2 um2
     - 8,161.9 um2
   * - setup ``func``, SS / TT / FF
     - +31.4 / +178.7 / +236.3 ps
     - +31.4 / +177.0 / +234.7 ps
   * - setup ``shift``, SS / TT / FF
     - +3,371.7 / +3,559.6 / +3,664.8 ps
     - +3,356.2 / +3,549.1 / +3,657.4 ps
   * - hold ``func``, SS / TT / FF
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.1 ps
   * - hold ``shift``, SS / TT / FF
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.1 ps
   * - power at TT, workload
     - 101.7 mW
     - 101.7 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 2.03% / 1.94%
   * - SLVT share after routing
     - 11.8%
     - 11.8%
   * - ``core_clk`` skew at the flops, SS (sign-off / clock check)
     - 25.3 / 27.2 ps
     - 47.6 / 49.5 ps
   * - port registers from the mean, SS (sign-off)
     - 11.2 ps
     - 14.8 ps

The worst setup and hold paths are those of 1.0. The skew grows because the
new ``core_rdata[31:16]`` flops sit on a new buffer under their clock gate,
about 30 ps after the other flops. No skew limit applies at the flops, and
the port registers stay far inside the 47 ps that sign-off allows.

Own checks
----------

Every own check of 1.0 and of the ECO passed, and every bad case failed as
intended. Their result lines, shortened:

::

   1.0  RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset
   1.0  sim-start: 6 of 6 runs, and the unqualified assertion failed from all ones
   1.0  SCAN PASS 16 chains
   1.0  latency: 1700 nodes, at most 10 cycles, limit 11
   1.0  PASS  slvt: 9.6 % of cells (placed), 11.8 % (routed), at most 28 %
   1.0  PASS  utilisation: 6594.7 um2 x 1.12 / 15392.9 um2 = 47.98 %
   1.0  core_clk skew among the flops 27.2 ps (SS), 21.0 ps (FF); CLOCK PASS
   1.0  views-sdc-check: PASS every row within 1 ps, PASS the constraints are the same
   1.0  model-check: PASS every row within 5 ps
   1.0  worst hold 6.72 ps at point x4 fast func (flop to flop); CORE CLOCK PASS
   1.0  eco-base-check: final.def: OK, final.v: OK
   1.1  PASS  207 cells added, at most 440; none moved; 0 removed as listed
   1.1  RESET-X PASS 3 superblocks, 1023 items, outputs known after every reset
   1.1  SCAN PASS 16 chains
   1.1  latency: 1700 nodes, at most 10 cycles, limit 11
   1.1  core_clk skew among the flops 49.5 ps (SS), 32.6 ps (FF); CLOCK PASS
   1.1  PASS  slvt: 11.8 % of cells, at most 28 %
   1.1  views-sdc-check: PASS every row within 1 ps, PASS the constraints are the same
   1.1  model-check: PASS every row within 5 ps
   1.1  eco equivalence: build/eco/flow/final.v equals the RTL, and the mutant was found unequal
   1.1  liberty-compare: pins added 0, removed 0; arcs added 32, removed 0, moved 167 (SS), 147 (FF)
   1.1  the abstract of the ECO layout equals views/pse.lef

DRC beyond the sample
---------------------

The ``drc`` check reads 54 of the die's 270 windows in each run. On the final
ECO layout, ``signoff run signoff/pse-status.toml --only drc --seed N`` ran
for four seeds besides the default draw, each with its own ``--out`` and side
by side. The reports do not name the windows, so ``make drc-windows`` places
each run's clipped window GDS on the die's 18 x 15 grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Markers in stock rules (not judged)
     - Windows not read by the runs above
   * - default draw (run 010)
     - PASS, 0 violations
     - 36,734 in 14 rules
     - 54
   * - ``--seed 1``
     - PASS, 0 violations
     - 37,099 in 14 rules
     - 33
   * - ``--seed 2``
     - PASS, 0 violations
     - 36,309 in 14 rules
     - 25
   * - ``--seed 3``
     - PASS, 0 violations
     - 37,954 in 15 rules
     - 19
   * - ``--seed 4``
     - PASS, 0 violations
     - 35,408 in 13 rules
     - 15

The five runs read 146 different windows of 270. No marker lies in a judged
rule, so there was nothing to fix. The stock markers fall in the via
alignment rules V2 to V7 (``AUX.2``), ``M1.S.2``, ``LIG.S.4-5``, ``M4.S.5``
and a few others that stock blocks of the kit also break. Seed 3 adds
``V1.S.4`` (18 markers) and ``LIG.SDT.S.8`` (4), which sign-off also counts
among the stock rules.

Not run
-------

The hold by class of path end (``make hold-classes``) and the encoder-core
clock range (``make core-clock``) ran on release 1.0 only. The 124 windows
that none of the five DRC runs drew were not checked.
