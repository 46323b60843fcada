Releases 1.5 and 2.2: the register port mended across a core reset, layouts and record sign-offs
=================================================================================================

The register port acknowledged a request that met a core reset with the
state from before the reset, and did not carry out again a request that was
released during the reset. Releases 1.5 and 2.2 mend it on the 1.4 and 2.1
function and lay both grades out again. This run is the bench evidence, the
two layouts, their record sign-offs and the project's checks on them. The
RTL and bench are those of commit 5c92e42, and the make rules, sign-off
configurations and views those of 635849a.

Cause
-----

In ``rtl/pse_reg_port.sv`` (the same in every release before 1.5), the cfg
side raised ``cfg_ack`` and loaded ``rdata`` on the synchronised level of the
core side's acknowledge alone, and no core reset reached the cfg side. The
core reset cleared the core side's state, but an acknowledge already in the
two ``cfg_clk`` flops of the synchroniser still completed the handshake with
the read data from before the reset. The core side repeats a request only
if the request level is still high when its reset ends, and in the
acknowledged state the cfg side dropped the level as soon as the requester
released ``reg_req``, so a request released during the reset was lost.

Mend
----

``eco/reg/rtl.patch``, applied after ``eco/power/rtl.patch``:

- ``core_rst_n`` gets a second reset synchroniser, on ``cfg_clk``, with one
  plain flop after it (``pse_reset_sync`` gains a ``STAGES`` parameter). Its
  output falls at the second ``cfg_clk`` edge after ``core_rst_n`` falls,
  before the core's cleared acknowledge can have crossed back.
- The cfg side takes an acknowledge, and loads the read data, only while
  that output is high. An acknowledge that was crossing when the reset came
  is dropped, and the core side repeats the request from the held level
  after the reset.
- A request acknowledged and still requested when the cfg side sees the
  reset is marked for repeating. If the requester releases it during the
  reset, ``reg_ack`` falls as usual and the request level stays high until
  the core side has acknowledged the repeat; a new request waits for that.

The new flops add a stage flop and the repeat flag to chain 15 (62 flops,
60 before) and two synchroniser flops off the chains.

The bench before and after
--------------------------

``eco/reg/bench.patch`` adds ``test_reg_core_reset`` to the ``core_reset``
run: MASK 1 (0x101, holding 0x0CC) read, and written with 0x10C, each
released at the acknowledge, 6 or 20 cycles into the reset or after it, and
a STATUS read released at the acknowledge; for each, the fall of
``core_rst_n`` is moved from 0 to 40 ``core_clk`` cycles after the request,
and the reset lasts 32 cycles, 369 trials in all. Each trial is classed by
what the bench saw at the fall: not acknowledged, acknowledged and held,
released (``reg_req`` low just before the first ``cfg_clk`` edge after the
fall), or too close to tell (an acknowledge within one ``cfg_clk`` period
of the fall, or a release at that edge). The run fails a trial whose
``reg_ack`` rises inside the reset, whose read data is not the value after
the reset (not acknowledged) or before it (acknowledged), or whose register
reads back other than the written value (not acknowledged, held) or the
reset value (released). The sweep reports each class, and fails if any
access kind saw no unacknowledged request, or no held or released one where
its release mode gives them.

``make reg-core-reset-before`` runs the ``core_reset`` run of this bench on
the 1.4 RTL (``build/power/src``) in Verilator, as the sign-off runs it:

::

   941 ps:
   BENCH FAIL 28604000 read 0x101 released at the acknowledge, core reset 9 cycles after the request (not acknowledged): reg_ack rose 10.009 ns after the fall, inside the reset
   BENCH FAIL 28604000 read 0x101 released at the acknowledge, core reset 9 cycles after the request (not acknowledged): read 0x000000cc, expected the value after the reset 0x000003ff
   BENCH FAIL 55456000 write 0x101 released at the acknowledge, core reset 9 cycles after the request (not acknowledged): 0x101 reads 0x000003ff afterwards, expected 0x0000010c
   reg_core_reset: write 0x101 released 6 cycles into the reset: 16 not acknowledged, 4 too close to tell, 21 held, 0 released, 28 failed
   BENCH FAIL 110496000 reg_core_reset: reg_ack rose inside the reset in 63 of 369 trials
   BENCH FAIL 110496000 reg_core_reset: wrong read data in 35 of 369 trials
   BENCH FAIL 110496000 reg_core_reset: wrong register value after the reset in 63 of 369 trials
   842 ps:
   BENCH FAIL 106432000 reg_core_reset: reg_ack rose inside the reset in 66 of 369 trials
   BENCH FAIL 106432000 reg_core_reset: wrong read data in 36 of 369 trials
   BENCH FAIL 106432000 reg_core_reset: wrong register value after the reset in 59 of 369 trials

The held writes released during the reset (28 failed trials of 41 in each
of the two release modes) are the second case: the write was acknowledged
and lost to the reset. On the 1.5 RTL all 12 bench runs pass at 941 and
842 ps, and the sweep counts 142 not acknowledged, 39 too close to tell, 125
held and 63 released trials at 941 ps, with none failed.

The bench run list stays at 12, the design check's bound: the sweep runs
inside ``core_reset`` and is also reachable alone with
``+test=reg_core_reset``.

Layouts
-------

``make reg-final reg-views`` and ``make fast-reg-final fast-reg-views`` ran
side by side with ``THREADS=8`` on cores 0 to 6 and 7 to 13, in about five
minutes each. Synthesis, layout stages and settings are those of 1.4 and
2.1. The views equal those committed in ``views/``, which an earlier build of
the same sources with the same thread count wrote.

.. list-table::
   :header-rows: 1

   * - Figure, from the flow's final report
     - 1.5
     - 2.2
   * - setup at SS / hold at FF
     - +22.9 / +8.4 ps
     - +34.6 / +8.7 ps
   * - cells routed, SLVT
     - 55,007, 7,125
     - 56,137, 10,908
   * - routed cell area, utilisation
     - 8,278.3 um2, 63.2%
     - 8,437.0 um2, 63.8%

Record sign-offs
----------------

``signoff run signoff/pse-fast-reg.toml -j 8 --record`` and then
``signoff run signoff/pse-reg.toml -j 8 --record``, each whole, one at a
time, on cores 0 to 7, wrote the ``pse-fast-reg`` and ``pse-reg`` rows of
``runs/signoff.csv``:

::

   SIGNOFF PASS pse-fast-reg: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=44956 ... cell_area_um2=8437 ... power_mw=63.628 period_ns=0.842 setup_slack_ns=0.040417 hold_slack_ns=0.00794
   SIGNOFF PASS pse-reg: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=43834 ... cell_area_um2=8278.3 ... power_mw=57.214 period_ns=0.941 setup_slack_ns=0.03489 hold_slack_ns=0.006985

A whole run of ``signoff/pse-reg.toml`` before it, without ``--record``,
passed every check but record, which had no row to compare
(``runs/signoff.csv has no row for pse-reg``); its figures equal the
recorded run's.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.5, SS / TT / FF
     - 2.2, SS / TT / FF
   * - setup, ``func``
     - +34.9 / +153.8 / +219.1 ps
     - +40.4 / +128.8 / +174.9 ps
   * - setup, ``shift``
     - +3,490.3 / +3,641.2 / +3,725.8 ps
     - +3,486.3 / +3,640.3 / +3,724.6 ps
   * - hold, both modes
     - +26.0 / +15.1 / +7.0 ps
     - +26.3 / +15.9 / +7.9 ps
   * - power at TT (goal 80 mW)
     - 57.21 mW
     - 63.63 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.94% / 0.93%
     - 1.05% / 0.94%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - lines / branches covered
     - 597 of 597 / 224 of 224
     - 100% / 100%
   * - compare points left to random cycles
     - 1,129 of 27,067
     - 1,128 of 27,067

The surviving mutants are 7 (bank 3's read gate), 8 (the count's bit 11)
and 108 (a merge lane's ``late[12]``, 1.4's 107), as on 1.4 and 2.1. The
gating check's mutant case kills 7 and the count wrap's bad case kills 8.

Hold by class
-------------

``hold-classes``, run by ``make reg-layout-checks`` and ``make
fast-reg-layout-checks`` on the recorded runs, SS / TT / FF in ps, with 1.4 and 2.1
from runs 020 and 023 in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5
     - 2.2
   * - port inputs
     - 56.8 / 35.6 / 26.1 (59.4 / 45.2 / 30.1)
     - 62.3 / 42.3 / 29.2 (61.0 / 40.1 / 30.1)
   * - port outputs
     - 78.0 / 51.1 / 34.9 (79.6 / 53.9 / 37.3)
     - 89.8 / 60.1 / 43.0 (89.3 / 61.4 / 44.5)
   * - register to register
     - 26.0 / 15.1 / 8.6 (23.5 / 15.4 / 8.6)
     - 26.3 / 15.9 / 7.9 (23.1 / 14.4 / 8.6)
   * - clock gate enables
     - 116.2 / 74.6 / 51.1 (135.1 / 92.5 / 65.1)
     - 114.2 / 76.4 / 53.0 (110.1 / 73.8 / 52.0)
   * - into macro pins
     - 43.8 / 20.2 / 7.0 (60.5 / 29.1 / 7.7)
     - 42.8 / 22.1 / 10.4 (57.6 / 26.3 / 8.5)
   * - out of macro pins, SS / FF
     - 221.7 / 197.0
     - 206.0 / 182.5
   * - synchronisers
     - 35.6 / 22.2 / 14.7 (36.2 / 23.4 / 14.9)
     - 35.5 / 22.8 / 14.7 (34.6 / 21.5 / 13.6)

The worst 1.5 port input end is ``scan_in[15]`` into the new stage flop of
the cfg side's core reset synchroniser, at +26.1 ps at FF.

Checks on the layouts
---------------------

``make reg-own-checks`` and ``make fast-reg-own-checks`` ran every 1.4 and
2.1 check and bad case on the new layouts, with ``make reg-count-wrap
reg-count-wrap-bad`` and ``make fast-reg-count-wrap
fast-reg-count-wrap-bad``. Two checks failed at first, and both failures
came from the change:

- The Liberty comparison failed on both grades: the views add the recovery
  and removal arcs of ``core_rst_n`` against ``cfg_clk`` (SS: setup
  98.6 ps, hold -49.4 ps), since ``core_rst_n`` now also clears a
  synchroniser on ``cfg_clk``, and the comparison allowed no arc to be
  added. It now takes a list of the arcs a release adds on purpose
  (``eco/reg/liberty_added.txt``) and fails on any other added arc and on a
  listed arc that is missing. A new bad case judges the 1.5 and 2.2 reports
  against the list without its last line, and fails as expected.
- The core clock check on 1.5 failed at point x4 (112.3 ps at SS against
  110), since it used the points written for the 1.4 pin (8.86 fF) and the
  1.5 ``core_clk`` pin loads 10.36 fF. The 1.5 points are now made from the
  1.5 SS view, as those of 2.1 are made from its view, and the check
  passes: 42.9 to 105.4 ps at the ``core_clk`` pin at SS, worst hold
  +8.40 ps at FF (flop to flop). On 2.2 the sweep gives 42.3 to 105.2 ps
  and +8.70 ps.

Hold by class ran before the sign-off runs had ended and was run again on
them. Then every target passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.5
     - 2.2
   * - LEF abstract
     - equal to ``views/pse.lef``; the changed copy fails
     - same
   * - Liberty against 1.4 / 2.1
     - no pin added or removed, no arc removed, the two listed arcs added;
       2,990 tables at SS moved by over 1 ps; the four bad cases fail
     - same, 2,721 tables at SS; largest move ``scan_out[6]``
       clock-to-output 395.7 to 564.3 ps
   * - output transitions against 1.3, SS
     - ``cand_ready`` 22.0, decision port 79.3, register port 137.0,
       ``scan_out`` 221.5 ps
     - 22.5, 30.1, 25.1 and 25.8 ps
   * - spare cells
     - 656 in 41 groups, none in use, every site within 22.5 um
     - same, within 22.8 um
   * - scan chains
     - chains 0 to 13 of 554 flops, 14 of 550, 15 (``cfg_clk``) of 62
     - same
   * - equivalence of the routed netlist with the RTL, spares out
     - EQUIVALENT; the mutant and the spliced spare are NOT-EQUIVALENT
     - same
   * - macro clock pins against the flops' mean, SS
     - -1.8 to +7.5 ps
     - -2.0 to +6.4 ps; MACRO GATES PASS, and the two bad cases fail
   * - gating check on the routed netlist
     - every pin's edges equal its enabled cycles; the bad copy fails
     - same
   * - clock skew at the flops, SS / FF
     - 20.3 / 16.3 ps (limit 30)
     - 16.1 / 10.8 ps
   * - Vt mix, SLVT at placement / final
     - 10.6% / 13.0%
     - 15.7% / 19.4%
   * - floorplan
     - 47.99% of the free core (6,595.6 um2 x 1.12)
     - 48.75% (6,699.7 um2 x 1.12)
   * - scan shift, reset from X, latency, delivered SDC, model
     - pass; each bad case fails; latency at most 10 cycles (limit 11)
     - same
   * - count wrap
     - passes; mutant 7's copy fails
     - same

DRC draws
---------

Besides the default draw of each record sign-off, ``signoff run
signoff/pse-reg.toml --only drc --seed N`` and the same for
``signoff/pse-fast-reg.toml`` ran for seeds 1 to 6, each with its own
``--out`` (``build/signoff/drc15-seedN`` and ``drc22-seedN``), three at a
time with two cores each on cores 8 to 13. Every draw passed with no
violation in a judged rule, in 1,648 to 1,890 s:

::

   PASS  drc          3 of 3 items passed, 1890 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others

The seven draws of 1.5 read 162 of the 270 windows, and those of 2.2 read
161. ``make reg-drc-windows`` and ``make fast-reg-drc-windows`` list the
windows that none read with what lies in them
(``runs/025-drc-windows-1.5.txt``: 108, 38 with logic cells;
``runs/025-drc-windows-2.2.txt``: 109, 39 with logic cells). Six seeds were
drawn, not twelve as for 2.1, to leave the cores to the release run.
