Releases 1.6 and 2.3: headers held for a waiting table or mask write, layouts and record sign-offs
===================================================================================================

A RATE or MASK write raised while an earlier register request was still
being finished could be overtaken by a header, and that superblock was
merged with the old table or mask while the write waited for its whole
merge. Releases 1.6 and 2.3 mend it on the 1.5 and 2.2 function and lay both
grades out again. This run is the bench evidence, the two layouts, their
record sign-offs and the project's checks on them. The RTL and bench are
those of commit 01966ff, and the make rules, sign-off configurations and
views those of 08ff45c.

Cause
-----

In ``rtl/pse_reg_port.sv`` header admission was held only from the core
side, while it was busy with a request (``core_busy & ~core_ack``) or taking
one. The cfg side takes a new request only once the busy and acknowledge
levels of the one before have crossed back low. A write raised while an
earlier request was being finished was therefore not yet seen by the core
side. That earlier request can be the repeat of a request that met a core
reset (releases 1.5 and 2.2), or a request that a cfg reset left in the
core side (every release since 1.0). When it completed, the hold fell, and
a header offered in the two to three ``cfg_clk`` cycles before the new
request had crossed was admitted. The write then waited for that
superblock's merge.

Mend
----

``eco/admit/rtl.patch``, applied after ``eco/reg/rtl.patch``:

- The cfg side keeps a level, ``table_wait``, that is high while a RATE or
  MASK write is requested (from ``reg_req``, ``reg_we`` and ``reg_addr`` at
  the port) and its own request level is not yet up. It falls one
  ``cfg_clk`` edge after that level rises, so the core side sees the
  request before the hold ends.
- The level crosses through its own two-flop synchroniser and holds header
  admission in the core side.
- The level is not reset. A first version reset it with the cfg side, and
  the bench then still failed 6 of 264 trials at 941 ps and 8 at 842 ps,
  all with the write raised in the first ``cfg_clk`` cycle after a cfg
  reset and headers 13 to 23 cycles after the rise: the cfg side leaves
  reset at the fourth to sixth edge after ``cfg_rst_n`` rises and saw the
  write only then.

The level adds one flop to chain 15 (63 flops) and two synchroniser flops
off the chains. The sign-off configurations name it in the register
handshake's crossing.

The bench before and after
--------------------------

``eco/admit/bench.patch`` ends the ``trees`` run with a write wait sweep,
also reachable alone with ``+test=write_wait``. Every trial uses superblock
25 of the trees case, whose 5 decision items become 49 under either write
(MASK 0 at 0x100 to 0x008, or RATE 0x027 to 0xFFF). The bench forms the
items under the changed word itself, after checking its rules against all
32 superblocks of the case (0 differ). The write is raised in three places,
88 trials each, with the header sent 13 to 100 ``core_clk`` cycles after the
write's ``reg_req`` rises:

- inside a core reset of 36 cycles that fell just after a STATUS read was
  acknowledged and held, with the read released 8 cycles into the reset
- in the first ``cfg_clk`` cycle after that core reset
- in the first ``cfg_clk`` cycle after a cfg reset of five ``cfg_clk``
  cycles that fell five cycles after a MASK 1 write was raised and held
  behind a merge

Each trial checks the items against those of the new value, the header's
acceptance, the acknowledge within 500 ``cfg_clk`` cycles and the
read-back. The sweep joins the ``trees`` run because the sign-off takes at
most twelve bench runs.

``make admit-before`` runs the ``trees`` run of this bench on the 1.5 RTL
(``build/reg/src``) and the ``core_reset`` run on the 1.4 RTL, in
Verilator, and requires both to fail:

::

   941 ps:
   BENCH FAIL 14729000 RATE write 0xfff to 0x027 raised 30 cycles into the core reset, header 13 cycles after the rise: merged with the old value
   write_wait: writes raised in the core reset: 88 trials, headers 13 to 100 cycles after the rise, 33 failed between 13 and 50 cycles
   write_wait: writes raised in the first cfg_clk cycle after a core reset: 88 trials, headers 13 to 100 cycles after the rise, 16 failed between 13 and 28 cycles
   write_wait: writes raised in the first cfg_clk cycle after a cfg reset: 88 trials, headers 13 to 100 cycles after the rise, 88 failed between 13 and 100 cycles
   BENCH FAIL 146928000 write_wait: header merged with the old value in 137 of 264 trials
   842 ps:
   BENCH FAIL 135264000 write_wait: header merged with the old value in 143 of 264 trials

The core reset sweep of 1.5 fails on the 1.4 RTL as before (``reg_ack``
rose inside the reset in 63 and 66 of 369 trials). On the 1.6 RTL every
trial of the sweep passes at both periods, and all twelve bench runs pass
in 21.1 s (941 ps) and 21.7 s (842 ps).

Layouts
-------

``make admit-final admit-views`` and ``make fast-admit-final
fast-admit-views`` ran side by side with ``THREADS=8``, in about six
minutes each. Two checks failed on the first layouts, before the last RTL
change:

- The output transition check failed on 1.6 at ``cand_ready`` (53.5 ps at
  SS against 1.3's 29.8 ps) and ``reg_rdata[13]`` (159.7 ps against
  153.1 ps). The placement's repair had put two ``INVx2`` cells between the
  port's logic and the pin, so the tree stage gave ``cand_ready`` no port
  buffer, as in the 2.1 trials of run 022. 1.6 now sets
  ``BUFFER_EVERY_OUTPUT=1`` as 2.1 and later do, and its worst transitions
  are 26.7, 28.5, 25.4 and 27.2 ps by port group.
- The core clock points could not be made for 2.3: its tree placed the
  ``core_clk`` root buffer at (85.6, 77.5) um, 78.8 um from the pin, and the
  pin loaded 12.50 fF against 1.3's 11.46 fF. The tree stage now takes
  ``CLOCK_ROOT_REACH`` and moves the root along the line to the pin to
  within that distance before the macro buffers are chosen. Both grades
  set 60 um (``clock root clkbuf_0_core_clk: 78.8 um from the pin, 60.0 um
  after the move`` in 2.3, 63.3 um in 1.6), and the pins load 10.29 and
  9.94 fF.

.. list-table::
   :header-rows: 1

   * - Figure, from the flow's final report
     - 1.6
     - 2.3
   * - setup at SS / hold at FF
     - +32.3 / +8.8 ps
     - +16.1 / +7.0 ps
   * - cells synthesised / routed
     - 44,081 / 55,978
     - 44,486 / 55,530
   * - routed cell area, utilisation
     - 8,388.4 um2, 63.6%
     - 8,377.7 um2, 63.6%

Record sign-offs
----------------

A whole run of ``signoff/pse-admit.toml`` without ``--record`` passed every
check but record, which had no row to compare (``runs/signoff.csv has no
row for pse-admit``). ``signoff run signoff/pse-fast-admit.toml -j 8
--record`` and then ``signoff run signoff/pse-admit.toml -j 8 --record``,
each whole, one at a time, on cores 0 to 7, wrote the ``pse-fast-admit``
and ``pse-admit`` rows of ``runs/signoff.csv``:

::

   SIGNOFF PASS pse-fast-admit: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=44486 ... cell_area_um2=8377.7 ... power_mw=63.474 period_ns=0.842 setup_slack_ns=0.021298 hold_slack_ns=0.008003
   SIGNOFF PASS pse-admit: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... synth_cells=44081 ... cell_area_um2=8388.4 ... power_mw=57.161 period_ns=0.941 setup_slack_ns=0.037799 hold_slack_ns=0.007991

.. list-table::
   :header-rows: 1

   * - Check
     - 1.6, SS / TT / FF
     - 2.3, SS / TT / FF
   * - setup, ``func``
     - +37.8 / +165.9 / +224.3 ps
     - +21.3 / +129.7 / +174.5 ps
   * - setup, ``shift``
     - +3,630.9 / +3,728.5 / +3,783.3 ps
     - +3,694.4 / +3,772.4 / +3,817.3 ps
   * - hold, both modes
     - +18.8 / +13.5 / +8.0 ps
     - +25.3 / +13.7 / +8.0 ps
   * - power at TT (goal 80 mW)
     - 57.16 mW
     - 63.47 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.04% / 0.88%
     - 0.99% / 0.94%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - lines / branches covered
     - 599 of 599 / 224 of 224
     - 599 of 599 / 224 of 224
   * - crossings
     - 67, every one by a listed scheme
     - same

The surviving mutants are 7 (bank 3's read gate), 8 (the count's bit 11)
and 109 (a merge lane's ``late[12]``, 1.5's 108), as on 1.5 and 2.2. The
gating check's mutant case kills 7 and the count wrap's bad case kills 8.

Hold by class
-------------

``hold-classes``, run by ``make admit-layout-checks`` and ``make
fast-admit-layout-checks`` on the first whole runs, SS / TT / FF in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.6
     - 2.3
   * - port inputs
     - 37.7 / 28.0 / 15.6
     - 33.6 / 25.8 / 21.0
   * - port outputs
     - 78.1 / 52.6 / 37.0
     - 86.2 / 58.1 / 41.1
   * - register to register
     - 18.8 / 13.5 / 8.0
     - 25.3 / 13.7 / 8.3
   * - clock gate enables
     - 121.1 / 80.6 / 60.1
     - 130.5 / 91.5 / 66.5
   * - into macro pins
     - 54.5 / 28.4 / 11.4
     - 55.9 / 28.7 / 8.0
   * - out of macro pins, SS / TT
     - 212.4 / 206.9
     - 220.7 / none
   * - synchronisers
     - 33.0 / 21.8 / 13.7
     - 37.1 / 22.9 / 14.5

Checks on the layouts
---------------------

``make admit-own-checks`` and ``make fast-admit-own-checks`` ran every 1.5
and 2.2 check and bad case on the final layouts and passed 16 and 18
targets, with ``make admit-count-wrap admit-count-wrap-bad`` and the same
for 2.3:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.6
     - 2.3
   * - LEF abstract
     - equal to ``views/pse.lef``; the changed copy fails
     - same
   * - Liberty against 1.5 / 2.2
     - no pin or arc added or removed; 3,198 tables at SS moved by over
       1 ps; ``reg_req``, ``reg_we`` and ``reg_addr`` setup up to 172.1 ps
       (1.5: 73.5 ps); the bad cases fail
     - same, 2,822 tables; setup of those inputs up to 193.3 ps
   * - output transitions against 1.3, SS
     - ``cand_ready`` 26.7, decision port 28.5, register port 25.4,
       ``scan_out`` 27.2 ps
     - 21.4, 23.2, 24.8 and 25.3 ps
   * - spare cells
     - 656 in 41 groups, none in use, every site within 22.6 um
     - same
   * - scan chains
     - chains 0 to 13 of 554 flops, 14 of 550, 15 (``cfg_clk``) of 63
     - same
   * - equivalence of the routed netlist with the RTL, spares out
     - EQUIVALENT; the mutant and the spliced spare are NOT-EQUIVALENT
     - same
   * - macro clock pins against the flops' mean, SS
     - +6.3 to +18.4 ps (no band for the base grade)
     - -6.1 to +5.4 ps; MACRO GATES PASS, and the bad cases fail
   * - clock skew at the flops, SS / FF
     - 24.6 / 22.6 ps (limit 30)
     - 17.4 / 16.9 ps
   * - Vt mix, SLVT at placement / final
     - 15.7% / 12.2%
     - 15.3% / 18.1%
   * - floorplan
     - 48.08% of the free core (6,607.7 um2 x 1.12)
     - 48.55% (6,672.3 um2 x 1.12)
   * - core clock points, sweep at SS, worst hold at FF
     - 42.9 to 105.4 ps, +6.05 ps (``scan_in[2]``)
     - 42.9 to 105.4 ps, +6.79 ps (flop to flop)
   * - scan shift, reset from X, latency, delivered SDC, model, gating
     - pass; each bad case fails; latency at most 10 cycles (limit 11)
     - same

DRC draws
---------

Besides the default draw of each record sign-off, ``signoff run
signoff/pse-admit.toml --only drc --seed N`` and the same for
``signoff/pse-fast-admit.toml`` ran for seeds 1 to 3, each with its own
``--out`` (``build/signoff/drc16-seedN`` and ``drc23-seedN``), three at a
time with two cores each on cores 8 to 13. Every draw passed with no
violation in a judged rule, in 1,712 to 2,057 s:

::

   PASS  drc          3 of 3 items passed, 1760 s

The four draws of 1.6 read 133 of the 270 windows, and those of 2.3 read
131. ``make admit-drc-windows`` and ``make fast-admit-drc-windows`` list the
windows that none read with what lies in them
(``runs/027-drc-windows-1.6.txt``: 137, 65 with logic cells;
``runs/027-drc-windows-2.3.txt``: 139, 70 with logic cells). Three seeds were drawn, not six
as for 1.5, to leave the cores to the record sign-offs.

Clean checkout and CI
---------------------

A clean clone of 4411cfe, with an empty build folder, ran ``make CPUS=0-7
THREADS=8`` and built both layouts and their views. Its final DEF, GDS and
both Liberty views of 1.6 and 2.3 are byte for byte equal to those judged
above, and its views equal those committed in ``views/``. CI
(``env -i PATH=$PATH .ci/run``, empty HOME) on another clean clone of
4411cfe, on cores 8 to 14 (``CPUS=8-14 THREADS=7``), passed 14 of 14 steps
in 2,867 s, of which the runs on the RTL before each mend took 1,513 s.

Not run
-------

- The release run of 1.6 and 2.3 from a clean checkout (``make release``
  at 4411cfe) was not run: it takes about two hours, more than was left in
  the session after the record runs. ``make signoff`` and ``make release``
  run the same whole sign-offs and own checks that this run did by hand.
- The write wait sweep covers every second header distance for each write
  kind, with one superblock and one value each, and does not check headers
  within twelve cycles of the rise, which the rule leaves free.
