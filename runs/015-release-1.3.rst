Release 1.3: releases 1.0 to 1.3 rebuilt from a clean checkout
==============================================================

A clean clone of 9bf06d1 with an empty build folder ran ``make release
CPUS=0-11 THREADS=12``. It built release 1.0 from RTL to GDS and views,
checked the rebuilt 1.0 DEF and netlist against release 1.0's checksums,
built the 1.1 change on that database, checked it against release 1.1's,
built the 1.2 change on the 1.1 database, checked the rebuilt 1.2 DEF and
netlist against release run 013's checksums (``make stall-base-check``, with
its bad case), and built the 1.3 change on the 1.2 database with its fill.
Each release's whole sign-off run ran with the release bars, one at a time,
followed by the project's own checks on that release.

The run ended with exit 0 after 109 minutes:

::

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pse-status: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pse-stall: 31 passed; not applicable: antenna, levels, faults

``not_run`` is empty and ``release`` true in all four reports. ``frozen``
was judged on 1.1, 1.2 and 1.3; on 1.3 it found 0 cells added, removed,
moved or resized and 23 nets rerouted, with every kept key and held layer
(V0, V4 to V9, M5 to M9) unchanged. ``record`` compared the 1.3 figures with
the rows of run 014 (16 of 16). ``rebuilt`` found the 1.3 Liberty views and
the LEF equal to the committed ones. The rebuilt 1.0 and 1.1 layouts equal
their releases' checksums, the rebuilt 1.2 DEF and netlist equal release
run 013's, and the rebuilt 1.3 DEF and netlist equal those of run 014.

The project's checks on 1.3 all passed, each with its bad cases: the
abstract equals ``views/pse.lef``; every 1.3 arc lies within 5 ps of 1.2's;
the masks that differ are M1 (merged shapes the same), V1, M2, V2, M3, V3
and M4, and ``frozen.layers`` holds the others; 645 spares unused and the
11 in use matched to the change file; chain 2 holds 585 flops with the
register after ``done_count[8]``, 81 spare flops passed over, and scan
shift passes on all 16 chains; the equivalence proof, with its mutant and
spliced spare found unequal; reset from X, latency (at most 10 cycles), the
clock check (``core_clk`` skew 29.1 ps at SS against 30), Vt mix, the
delivered SDC and model checks, the encoder-core clock range (worst hold
+6.72 ps) and hold by class (no class under 2 ps).

``make stall-equivalence-bad`` and the DRC draws of run 014 are not part of
``make signoff``; the first stays open, since the 1.2 netlist against the
1.3 RTL ends without a verdict.

The four releases
-----------------

All figures are from this run's sign-off reports and own checks; setup and
hold are the worst slack at SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - cells placed, apart from filler
     - 54,082
     - 54,289
     - 54,953
     - 54,953
   * - cell area
     - 8,132.2 um2
     - 8,161.9 um2
     - 8,258.0 um2
     - 8,258.0 um2
   * - spare cells unused
     - none
     - none
     - 656
     - 645
   * - cells added / removed / moved / resized, nets rerouted
     - 
     - 207 / 0 / 0 / 0, 399
     - 624 / 1 / 0 / 0, 143
     - 0 / 0 / 0 / 0, 23
   * - setup, ``func`` (ps)
     - +31.4 / +178.7 / +236.3
     - +31.4 / +177.0 / +234.7
     - +31.1 / +177.0 / +234.0
     - +31.1 / +176.7 / +233.6
   * - setup, ``shift`` (ps)
     - +3,371.7 / +3,559.6 / +3,664.8
     - +3,356.2 / +3,549.1 / +3,657.3
     - +3,367.4 / +3,556.6 / +3,662.8
     - +3,367.0 / +3,556.2 / +3,662.5
   * - hold, both modes (ps)
     - +15.0 / +10.6 / +6.1
     - +15.0 / +10.6 / +6.1
     - +15.0 / +10.6 / +6.2
     - +15.0 / +10.6 / +6.2
   * - power at TT
     - 101.7 mW
     - 101.7 mW
     - 101.7 mW
     - 101.7 mW
   * - IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 2.03% / 1.94%
     - 2.03% / 1.94%
     - 2.03% / 1.94%
   * - SLVT share of cells (placed / routed)
     - 9.6% / 11.8%
     - 11.8%
     - 11.7%
     - 11.7%
   * - ``core_clk`` skew at the flops, SS / FF (clock check)
     - 27.2 / 21.0 ps
     - 49.5 / 32.6 ps
     - 27.4 / 20.9 ps
     - 29.1 / 20.8 ps
   * - ``core_clk`` skew, sign-off's figure
     - 25.3 ps
     - 47.6 ps
     - 26.3 ps
     - 28.1 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 187.5 / 230.0 ps
     - 187.6 / 253.2 ps
     - 187.6 / 230.1 ps
     - 187.6 / 231.7 ps
   * - scan chains: chain 2, chain 15, the others
     - 552, 44, 552 and 545
     - 584, 60, 552 and 545
     - 584, 60, 552 and 545
     - 585, 60, 552 and 545

CI
--

``.ci/run`` on a clean clone of 9bf06d1 with an empty HOME (``env -i`` with
only ``PATH`` and the cores set to 12 to 14, beside this run) passed 14 of
14 steps in 1,676 s of step time, 28 minutes in all. The new steps are the
bench, coverage and mutants of the 1.3 function (379 s) and the cheap bad
cases of the 1.3 checks (6 s).

On the commit that adds this record, ee659c6, a clean clone with ``env -i``
(only ``PATH`` set) and the default eight cores passed 14 of 14 steps in
945 s of step time, 15.8 minutes in all with the package installation.
