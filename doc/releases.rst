Releases
========

The partition search engine ``pse`` chooses the AV1 coding-tree partition of
each 64x64 superblock and is hardened flat in ASAP7, with eight
``fakeregfile_128x64`` cost banks and two ``fakeram7_256x256`` mode-record
buffers. The base grade runs ``core_clk`` at 1.0625 GHz (941 ps), and the
speed grade at 1.1875 GHz (842 ps) in the same outline and with the same pins.

Each release is one configuration of the block with a sign-off configuration
file of its own. Its release run builds it from a clean checkout, with the
other releases that the same commit builds, and ends in SIGNOFF PASS with
the release bars.

Release 1.0
-----------

Release 1.0 is commit a8f1680, and its release run is run 009
(``runs/009-release-1.0.rst``). It is the base grade at 941 ps, signed off by
``signoff/pse.toml``. The RTL is the full-size design with ``LANES`` = 2, and
it is frozen with the outline of 177.876 x 148.230 um.

.. figure:: img/pse.png

   Floorplan of release 1.0. The mode buffers 0 and 1 are at the sides and the
   cost banks 0 to 7 in the middle, with the placed cells in grey, the signal
   pins in red and the M7 wiring.

The figures of 1.0 are given under Targets and results below. Its worst hold
slack by class of path end is given in brackets beside that of 1.2 under
Release 1.2.

Closed
~~~~~~

The following are closed for 1.0 and were carried into 1.1 and 1.2:

- the full-size RTL with ``LANES`` = 2 and its frozen outline
- the bench and the reference model
- the constraints for ``func`` and ``shift``
- the layout through GDS, and the hand-off views with their checks
- the whole sign-off run with the release bars on releases 1.0, 1.1 and 1.2
- the project's own checks, each seen to fail on its bad case

Open in every release
~~~~~~~~~~~~~~~~~~~~~

These items apply from 1.0 on and are listed because no check fails on them.

Mutant 107 (``rtl/pse_merge_lane.sv:180``, ``late[12]`` stuck at 1 in lane 1)
survives. It captures the same value one cycle later in every case that the
interface allows (run 006).

The SRAM macros have typical timing views only, so the paths through macro
pins, the macro power and the IR drop are estimates.

Each DRC run reads 54 of the 270 windows of the die. The windows that the
draws of each release read, and those that none read, are given in that
release's section.

The kit has no LVS deck, so sign-off traces metal and vias to the cell pins,
and its LEFs hold no antenna rules.

The block is timed for clock pins driven by an encoder core's tree over a
stated range (``doc/integration.rst``). A slower clock pin or a longer tree
needs a new timing run.

Release 1.1
-----------

Release 1.1 is commit 904758c, and its release run is run 011
(``runs/011-release-1.1.rst``). It is signed off by
``signoff/pse-status.toml``.

Release 1.1 adds the count of completed superblocks to STATUS bits 31:16
(``doc/interface.rst``). The change is an ECO on the routed 1.0 database. The
RTL, model and bench changes are patches in ``eco/``, which are applied to a
copy in ``build/eco/src``. The ECO added 207 cells and moved, resized or
removed no 1.0 cell. It raised the ``core_clk`` skew at the flops to 49.5 ps
and moved several Liberty arcs, ``cand_ready`` among them (+24.7 ps), which
release 1.2 repairs.

.. figure:: img/eco.png

   Release 1.1. The 207 new cells are in magenta, gathered at the register
   port in the lower left, with buffers beside the 1.0 drivers of the nets
   that they read.

Open
~~~~

Mutant 7 (bit 11 of the count held at 0) survives sign-off's mutant check
from release 1.1 on, as would any stuck-at-0 fault on count bits 6 to 15,
because a run reaches them only after 2,048 superblocks. Release 2.0 adds a
count wrap test for it (Release 2.0).

Release 1.2
-----------

Release 1.2 is commit 7efc0bb, and its release run is run 013
(``runs/013-release-1.2.rst``). It is signed off by
``signoff/pse-spares.toml``, and its sign-off run is run 012
(``runs/012-spares-1.2.rst``).

Release 1.2 keeps the function of 1.1 and changes the layout once more, on the
1.1 routed database before fill:

- 656 spare cells are placed in 41 groups of one mix (two scan flops, a clock
  gate, NAND2, NOR2, AOI22, OAI22, XOR2, inverters, buffers, tie-high and
  tie-low). Every input is tied low and every output is left open. The groups
  are fixed so that every standard-cell site lies within 22.4 um of a group
  (limit 25 um), for a later change in metal and vias alone
  (``doc/plan.rst``).
- The 1.1 read data flops are moved onto clones of their 1.0 clock gates and
  the count flops onto copies of their leaf buffers, and the count's reset
  tap is moved off the ``cand_ready`` path. The ``core_clk`` skew at the
  flops falls back from 49.5 to 27.4 ps, and the clock insertion of the
  Liberty view returns to that of 1.0.
- No 1.0 cell is moved, resized or removed, and of the 1.1 cells only
  ``eco_clkbuf_0`` is removed. The routed netlist is proved equal to the
  patched RTL with the unused spares left out and the gate clones folded.
- The LEF abstract is unchanged. The 1.2 Liberty views are
  ``views/pse_ss_1.2.lib`` and ``views/pse_ff_1.2.lib``, and
  ``doc/integration.rst`` lists every arc that moved against 1.0 and 1.1.

.. figure:: img/spares.png

   Release 1.2. The 41 spare groups are in cyan and the clock repair's cells
   in green among the placed cells.

Hold by class
~~~~~~~~~~~~~

The worst hold slack by class of path end was read by ``make hold-classes``
on the 1.2 sign-off run (run 012). The figures of release 1.0 (run 009) are
given in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 67.6 (62.5)
     - 43.2 (43.1)
     - 30.0 (29.2)
   * - port outputs
     - 85.3 (83.5)
     - 57.5 (57.6)
     - 42.1 (41.3)
   * - register to register
     - 15.0
     - 10.6
     - 8.3
   * - clock gate enables
     - 130.6 (121.0)
     - 87.8 (82.4)
     - 63.3 (59.0)
   * - into macro pins
     - 49.1
     - 21.6
     - 6.2 (6.1)
   * - out of macro pins
     - 226.6 (226.5)
     - 
     - 210.2
   * - synchronisers
     - 36.4
     - 23.6 (23.5)
     - 14.7

The two modes give the same figures, except for port inputs at FF in
``shift`` (29.5 ps, at ``cfg_rst_n``). Behind an encoder core's clock tree
(``make core-clock`` on the 1.2 views), the worst hold over the signed-off
range of clock pins is +6.72 ps (flop to flop, FF), as in 1.0.

Closed
~~~~~~

Besides the items closed for 1.0, release 1.2 closes the frozen check against
the 1.1 database, the spare-cell check, the equivalence proof of the routed
netlist, the clock check with its 30 ps limit, and the Liberty and
delivered-SDC checks on the 1.2 views.

Pending arcs
~~~~~~~~~~~~

Six pins of the 1.2 Liberty views miss the clock repair's arc targets against
1.0 after six layout rounds (``runs/012-spares-1.2.rst``). They stand in
``signoff/pending`` with their cause, and ``make spares-arc-targets`` fails on
any other pin. The table gives ``reg_rdata[0]`` and ``reg_rdata[8]`` in one
row.

.. list-table::
   :header-rows: 1

   * - Pin
     - Arc, against 1.0
     - 1.1
     - 1.2
     - What limits it
   * - ``cand_ready``
     - clock-to-output late, SS
     - +24.7 ps
     - +6.9 ps
     - The read data gate's clone loads the reset stage's branch net (about
       3 ps), and the two reset nets that the 1.1 route moved do not return
       to their 1.0 wires (about 4 ps).
   * - ``dec_ready``
     - hold SS / setup FF
     - +21.2 / +13.9 ps
     - +17.3 / +15.8 ps
     - The count's enable crosses about 120 um from the port to the register
       port. A buffer at the port moved the setup arcs by 9 to 12 ps instead.
   * - ``dec_valid``
     - clock-to-output early / late, SS
     - +14.8 / +9.4 ps
     - +6.8 / +5.7 ps
     - The count's tap on ``out_valid``, and the reset stage's clock and nets
       as for ``cand_ready``.
   * - ``reg_rdata[0]``, ``[8]``
     - clock-to-output and transition, SS
     - up to +14.7 ps
     - up to +6.6 ps
     - 0.43 fF of coupling to the ``reg_rdata[31:16]`` port nets that 1.1
       routed beside them.
   * - ``scan_in[2]``
     - setup / hold, SS
     - +13.6 / -12.5 ps
     - +14.1 / -13.0 ps
     - 3.3 fF of coupling on the port's long net to 1.1 nets routed along the
       south edge.

Open
~~~~

The following are listed because no check fails on them.

On the 1.2 layout twelve DRC draws (the default and seeds 5 to 15) read 190
windows, all clean. The 80 windows that none read are listed with what lies
in them in ``runs/013-drc-windows.txt``, and 22 of them hold logic cells.

The project's equivalence proof of the 1.2 netlist folds the two clock gate
clones into their originals in the checker's copy, because the checker found
no partner for their latches. The clones' enables and clock source are
checked to equal the originals' before the fold. Sign-off's ``equiv`` check
compares the netlist as it is and passes.

The RTL to netlist comparison leaves 1,119 of the 27,034 compare points of
1.2 to random simulation.

Mutant 7 survives in 1.2 as in 1.1.

Release 1.3
-----------

Release 1.3 is commit 9bf06d1, and its release run is run 015
(``runs/015-release-1.3.rst``). Run 015 rebuilt releases 1.0, 1.1, 1.2 and 1.3
from a clean checkout with the release bars on all four configurations,
``signoff/pse.toml`` (1.0), ``signoff/pse-status.toml`` (1.1),
``signoff/pse-spares.toml`` (1.2) and ``signoff/pse-stall.toml`` (1.3). The
figures of the base grade in this document come from that run unless another
run is named, and runs 018 and 021 gave the same verdicts again.

Release 1.3 adds the sticky decision-stall bit at STATUS bit 5, made in metal
and vias alone on the 1.2 spare cells (run 014, ``runs/014-stall-1.3.rst``).
It starts from the 1.2 final database with its fill, once the rebuilt 1.2 DEF
and netlist match the checksums of release run 013:

- 11 spares in four groups form the bit (``eco/stall/change.txt``). The
  register is a spare scan flop on the count's leaf ``clkfix_clk_3``. It takes
  ``dec_valid`` and ``dec_ready`` from the east edge through spare buffers,
  and its reset and clear from the count's net, and it joins read data bit 5
  at the OA211 input with slack.
- No cell is added, removed, moved or resized, filler included. 23 nets are
  touched, the number that the change file names. They are routed in a
  scratch session with every other net held and spliced into the 1.2 DEF.
- The masks made again are V1, M2, V2, M3, V3 and M4. M1 and every layer from
  V4 up are unchanged.
- Scan chain 2 grows from 584 to 585 flops, and its ``scan_out`` becomes
  inverted.
- The LEF abstract is unchanged. The 1.3 Liberty views are
  ``views/pse_ss_1.3.lib`` and ``views/pse_ff_1.3.lib``, with every arc within
  5 ps of 1.2's (``doc/integration.rst``).

.. figure:: img/stall.png

   Release 1.3. The 23 nets of the change are in green, whole, with the 11
   spares in use. The new wires run down the east edge and along the rows
   below the lower cost banks to the register port.

Hold by class
~~~~~~~~~~~~~

On the 1.3 layout (``make hold-classes`` on its sign-off run) the worst hold
slack by class equals that of 1.2, except for the port inputs at 68.0 ps at SS
(29.7 ps at FF in ``shift``) and the port outputs at 84.9 ps at SS and 41.3 ps
at FF. The encoder-core clock range again gives +6.72 ps.

Closed
~~~~~~

Release run 015 closes the following for 1.3:

- the change in metal and vias alone, with 0 cells added, removed, moved or
  resized
- the whole sign-off run of ``signoff/pse-stall.toml`` with the release bars
  (SIGNOFF PASS, 31 checks)
- the spare check, with every spare in use held to the change file
- the equivalence proof of the routed 1.3 netlist with the 645 unused spares
  left out
- scan shift through all 16 chains
- the clock check at 29.1 ps against 30
- every 1.3 Liberty arc within 5 ps of 1.2's
- the mask comparison
- the project's other checks on the 1.3 layout

Open
~~~~

The following are listed because no check fails on them.

Eight DRC draws, all clean, read 22 of the 24 windows that hold changed
wiring. Column 5 row 2 (the register port, with 13 of the 39 new V1 vias) and
column 17 row 2 (east edge) were read by none (``runs/014-drc-windows.txt``).

No ungated leaf within reach of the register port has flops that touch no
port, so the register takes the count's leaf ``clkfix_clk_3``, whose flops
capture ``dec_ready`` through the count. The leaf moved 2.9 ps later, and the
register, at 248.3 ps, is the latest flop, 1.8 ps after the latest flop of
1.2. The skew is 29.1 ps against 30. ``scan_out[2]`` (+4.5 ps at SS) and
``dec_valid`` (+3.9 ps) are the arcs nearest the 5 ps target.

The 1.3 equivalence proof has two bad cases (``make stall-equivalence-bad``).
The copy whose register takes its data from its scan input is found
NOT-EQUIVALENT. The 1.2 netlist against the 1.3 RTL, with its own count of
656 spares, ends without a verdict (exit 2), so the target fails. The 1.3
register has no partner in the 1.2 netlist, and from reset the two differ
only after a decision stall. ``make signoff`` runs the proof with its own bad
cases (a mutant and a spliced spare) and not this target.

No STATUS read of the bench fell in a window in which bit 5 changed, so the
branch that accepts either value was run only in a trial copy of the bench.

Mutant 7 survives in 1.3 as in 1.1 and 1.2.

Release 2.0
-----------

Release 2.0 is commit f77c1eb, and its release run is run 018
(``runs/018-release-2.0.rst``). Run 018 rebuilt releases 1.0 to 1.3 and the
2.0 grade from a clean checkout and ended in SIGNOFF PASS with the release
bars on all five configurations.

Release 2.0 is the 1.1875 GHz grade. It is the function of release 1.3 laid
out again for ``core_clk`` at 842 ps with the released outline, pins and
abstract (``views/pse.lef``), and it is signed off by
``signoff/pse-fast.toml`` with limits of its own
(``signoff/pse-fast.limits.toml``). Its figures come from the record sign-off
of the 2.0 layout and the project's checks on it (run 017,
``runs/017-fast-signoff.rst``), and run 018 repeated them. The trials are in
run 016 (``runs/016-fast-trials.rst``). Run 018 gives the two grades side by
side.

No RTL change was needed. The 1.3 sources are synthesised at 842 ps with the
area goal, which keeps the cell area within the outline's budget, and they are
laid out by the 1.0 stages with the spare groups placed after detailed
placement.

.. figure:: img/fast.png

   Release 2.0. The 842 ps layout in the released outline, with the 41 spare
   groups in cyan among the placed cells.

Hold by class
~~~~~~~~~~~~~

The worst hold slack by class was read by ``make hold-classes`` on run 017.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 60.4
     - 37.9
     - 27.8
   * - port outputs
     - 83.4
     - 54.1
     - 39.0
   * - register to register
     - 21.1
     - 12.7
     - 7.3
   * - clock gate enables
     - 115.0
     - 77.9
     - 56.1
   * - into macro pins
     - 49.8
     - 21.2
     - 4.3
   * - out of macro pins
     - 243.4
     - 
     - 214.2
   * - synchronisers
     - 33.5
     - 21.6
     - 12.8

Behind an encoder core's clock tree (``make core-clock`` at 842 ps) the worst
hold is +5.49 ps (FF, into the mode buffers).

Closed
~~~~~~

Runs 017 and 018 close the following for 2.0:

- the whole sign-off run of ``signoff/pse-fast.toml`` at 842 ps (SIGNOFF
  PASS, 29 checks, recorded in ``runs/signoff.csv``), with setup and hold met
  in both modes at SS, TT and FF with extracted parasitics
- the synthesised area within the outline's budget, and the floorplan check
  at 48.84%
- the LEF abstract equal to the released one
- the spare check (656 spares, every site within 22.8 um)
- the equivalence proof of the routed 2.0 netlist with every spare left out
- scan shift through all 16 chains with the spare flops off them
- the clock check at 26.0 ps against 30
- latency, Vt mix, reset from X, the delivered SDC and the model checks
- the Liberty comparison against 1.3
- the encoder-core clock range at 842 ps
- the count wrap test
- thirteen clean DRC draws

No item of 2.0 stands in ``signoff/pending``.

Open
~~~~

The following are listed because no check fails on them.

The 2.0 ``core_clk`` pin is 1.18 fF heavier than that of 1.3 (12.64 fF at
SS), because its wire to the root buffer is about 10 um longer. The encoder
cores' trees that the base grade states therefore give 45.1 to 110.5 ps of
slew at the pin. The grade is signed off over that range and not over the base
grade's 40 to 110 ps (``doc/integration.rst``).

The thirteen DRC draws read 188 of the 270 windows. The 82 that none read,
22 of them with logic cells, are listed in ``runs/017-drc-windows.txt``.

Mutant 7 survives sign-off's mutant check on 2.0 as on 1.1 to 1.3. The bench
cannot hold the 2,048 superblocks that set bit 11 within its 40 s on gates, so
``make fast-count-wrap`` wraps the count at the register port alone and fails
on a copy with the mutant's change. The test drives 70,198 completions itself,
not whole superblocks through the engine, and runs on the RTL only. To place a
completion in the cycle of a CLEAR it reads the port's internal clear term,
and it reads STATUS only while completions pause.

Some read data and scan outputs of 2.0 are driven from an inverter or hold
buffer away from their pins, so their transitions at SS grew to at most
129.7 ps (``reg_rdata[27]``) and 248.5 ps (``scan_out[12]``) into 4 fF.

Release 1.4
-----------

Release 1.4 is commit 7e8bceb, and its release run is run 021
(``runs/021-release-1.4.rst``). Run 021 rebuilt releases 1.0 to 1.3, the 2.0
grade and release 1.4 from a clean checkout and ended in SIGNOFF PASS with the
release bars on all six configurations.

Release 1.4 is the base grade with its macro clocks gated. It has the function
of release 1.3, with each of the 18 macro clock pins behind a clock gate of
its own (``eco/power/rtl.patch``). It is laid out again at 941 ps with the
released outline, pins and abstract, and it is signed off by
``signoff/pse-power.toml`` with the base grade's limits and a goal of at most
80 mW (``signoff/pse-power.limits.toml``). The release draws 56.5 mW at TT,
where the base grade draws 101.7 mW.

The trials are in run 019 (``runs/019-power-trials.rst``), and the record
sign-off and checks in run 020 (``runs/020-power-signoff.rst``), from which
the figures of 1.4 come. Run 021 repeated every figure of run 020 and gives
releases 1.3 and 1.4 side by side. The layout's tree stage finds each macro
pin through its gate and hangs the gates on one branch off the root buffer's
net, each with a pin buffer (``GATED_MACRO_CLOCKS=1``, ``doc/plan.rst``).

.. figure:: img/power.png

   Release 1.4. The 18 macro clock gates and their buffers are in red, with
   the clock branch from the centre of the die to the ten macros, and the 41
   spare groups are in cyan among the placed cells.

Hold by class
~~~~~~~~~~~~~

The worst hold slack by class was read by ``make hold-classes`` on run 020.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 59.4
     - 45.2
     - 30.1
   * - port outputs
     - 79.6
     - 53.9
     - 37.3
   * - register to register
     - 23.5
     - 15.4
     - 8.6
   * - clock gate enables
     - 135.1
     - 92.5
     - 65.1
   * - into macro pins
     - 60.5
     - 29.1
     - 7.7
   * - out of macro pins
     - 242.6
     - 
     - 
   * - synchronisers
     - 36.2
     - 23.4
     - 14.9

Behind an encoder core's clock tree (``make core-clock`` over 40 to 110 ps at
941 ps) the worst hold is +8.77 ps (FF, flop to flop).

Closed
~~~~~~

Runs 019 to 021 close the following for 1.4:

- the whole sign-off run of ``signoff/pse-power.toml`` (SIGNOFF PASS, 29
  checks, recorded in ``runs/signoff.csv``), with power at TT of 56.5 mW
  against the goal of 80 mW, and setup and hold met in both modes at SS, TT
  and FF with extracted parasitics
- the gating check, which finds the edges of every macro pin equal to its
  enabled cycles over the workload on the routed netlist, and fails on a copy
  with a gate enable held at 1 and on sign-off's surviving mutant 7
- the latency check with the monitor that counts on the ungated ``core_clk``
  (10 of 11 cycles)
- the clock check at 22.3 ps against 30
- the synthesised area within the outline's budget (48.15%)
- the LEF abstract equal to the released one
- every output's transition within the worst of 1.3 in its port group
- the spare check (656 spares, every site within 22.9 um)
- the equivalence proof of the routed 1.4 netlist with every spare left out
- scan shift through all 16 chains
- Vt mix, reset from X, the delivered SDC and the model checks
- the Liberty comparison against 1.3
- the encoder-core clock range of 40 to 110 ps at 941 ps
- the count wrap test
- thirteen clean DRC draws
- the release run of all six configurations from a clean checkout (run 021)

No item of 1.4 stands in ``signoff/pending``.

Open
~~~~

The following are listed because no check fails on them.

The macro clock pins arrive 3.6 to 16.3 ps after the flops' mean at SS (1.3:
-3.9 to +10.6 ps). The tree stage sizes the branch and the macro buffers by
the placement estimate, which puts them within 2.5 ps of the mean for the
banks and 8.8 ps for the buffers. The extracted branch net spans the die and
is slower than the estimate.

The 1.4 ``core_clk`` pin loads 8.86 fF at SS against 11.46 fF in 1.3, so the
core clock check's points carry the 2.7 fF difference on each leaf
(``scripts/core_clock_points_power.txt``) to reach the stated 40 to 110 ps.

The thirteen DRC draws read 182 of the 270 windows. The 88 that none read,
29 of them with logic cells, are listed in ``runs/020-drc-windows.txt``.

The macros' power follows their access duty over the workload run (10.5% to
23.2% of the cycles). A top whose traffic accesses the banks more often draws
more, up to 2.86 mW a pin.

The count's bit 11 survives sign-off's mutant check on 1.4 as mutant 8, the
mutant 7 of 1.1 to 2.0. ``make power-count-wrap-bad`` kills it on the 1.4
sources, as ``make fast-count-wrap-bad`` does on 2.0
(``runs/020-power-signoff.rst``).

Release 2.1
-----------

Release 2.1 is commit 4df7ca6, and its release run is run 024
(``runs/024-release-2.1.rst``). Run 024 rebuilt releases 1.0 to 1.4, 2.0 and
2.1 from a clean checkout and ended in SIGNOFF PASS with the release bars on
all seven configurations.

Release 2.1 is the 1.1875 GHz grade with its macro clocks gated. It has the
function of release 1.4, laid out at 842 ps with the released outline, pins
and abstract, and it is signed off by ``signoff/pse-fast-power.toml`` with the
limits of the 2.0 grade and a goal of at most 80 mW
(``signoff/pse-fast-power.limits.toml``). It draws 62.8 mW at TT, where 2.0
draws 113.8 mW. No RTL change was made: the 1.4 sources are copied to
``build/fast-power/src`` and synthesised at 842 ps with the area goal.

The plan is in ``doc/plan.rst`` (Release 2.1), the trials are in run 022
(``runs/022-fast-power-trials.rst``), and the record sign-off and checks in
run 023 (``runs/023-fast-power-signoff.rst``), from which the figures of 2.1
come. The tree stage reads three settings that only the 2.1 make gives:
``MACRO_CLOCK_AIM=-8`` aims the macro pins 8 ps ahead of the flops' mean
under the placement estimate, ``MACRO_CLOCK_VTS="SL R"`` lets each macro's
gates and pin buffers take the SLVT or RVT twin to move its pins without
moving the gates' own clock, and ``BUFFER_EVERY_OUTPUT=1`` gives every
switching output a port buffer. The macro pins then arrive -2.0 to +7.1 ps
from the flops' mean at SS, and every output switches within 30.0 ps at SS.

.. figure:: img/fast-power.png

   Release 2.1. The 18 macro clock gates and their buffers are in red, with
   the clock branch to the ten macros, and the 41 spare groups are in cyan.

Hold by class
~~~~~~~~~~~~~

The worst hold slack by class was read by ``make hold-classes`` on run 023.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 61.0
     - 40.1
     - 30.1
   * - port outputs
     - 89.3
     - 61.4
     - 44.5
   * - register to register
     - 23.1
     - 14.4
     - 8.6
   * - clock gate enables
     - 110.1
     - 73.8
     - 52.0
   * - into macro pins
     - 57.6
     - 26.3
     - 8.5
   * - out of macro pins
     - 222.7
     - 
     - 198.8
   * - synchronisers
     - 34.6
     - 21.5
     - 13.6

Behind an encoder core's clock tree (``make core-clock`` at 842 ps over 40
to 110 ps, with points made from the 2.1 SS view) the worst hold is +8.21 ps
(FF, into the mode buffers).

Closed
~~~~~~

The whole sign-off run of ``signoff/pse-fast-power.toml`` (SIGNOFF PASS, 29
checks, recorded in ``runs/signoff.csv``) with power at TT 62.8 mW against
the goal of 80 mW, setup and hold met in both modes at SS, TT and FF with
extracted parasitics; the macro gate report with its rule (pins within 10 ps
of the flops' mean at SS, within 60 ps of transition at TT, no negative
enable slack) and its bad cases on 1.4 and on a negative slack; the
``core_clk`` pin at 6.82 fF within 11.46 fF and the core clock check over 40
to 110 ps with points made from the SS view, which fails on the 2.0 pin; the
clock check at 18.8 ps against 30; every output's transition within 1.3's
worst of its port group; the gating check on the routed netlist, which fails
on a copy with bank 0's read gate enable tied high; the latency check with
the monitor that counts on the ungated ``core_clk`` (10 of 11 cycles); the
synthesised area within the outline's budget (48.66%); the LEF abstract
equal to the released one; the spare check (656 spares, every site within
22.6 um); the equivalence proof of the routed netlist with every spare left
out; scan shift through all 16 chains; Vt mix (18.6%), reset from X, the
delivered SDC and model checks; the Liberty comparison against 2.0; the
count wrap test; and thirteen clean DRC draws (run 024). No item of 2.1 stands in
``signoff/pending``.

Open
~~~~

- The thirteen DRC draws read 190 of the 270 windows, and the
  80 that none read, 19 of them with logic cells, are listed in
  ``runs/023-drc-windows.txt``.
- The ``cfg_clk`` pin loads 7.99 fF against 4.62 fF in 1.3, and its tree is
  longer than in 2.0 (insertion 118.7 ps against 74.7 ps at SS, and the
  register port's outputs up to 128 ps later). No target covers it; the
  register port keeps its budget, and the core clock points give the
  ``cfg_clk`` leaf the difference.
- The macros' power follows their access duty over the workload run, as in
  1.4, up to 3.2 mW a pin at 842 ps.
- The macro pins' aim of -8 ps under the placement estimate is set from
  trials T1 to T3, in which the routed pins came 1 to 16 ps later than the
  estimate; a changed netlist or placement can move that offset, and the
  macro gate report is what holds the band.
- Mutants 7, 8 and 107 survive sign-off's mutant check as on 1.4; the
  gating check and the count wrap test kill 7 and 8.

Release 1.5
-----------

Release 1.5 is commit e04f9a8, and its release run is run 026
(``runs/026-release-1.5-2.2.rst``). Run 026 built releases 1.5 and 2.2 from a
clean checkout and ended in SIGNOFF PASS with the release bars on both.
Releases 1.0 to 1.4, 2.0 and 2.1 were last rebuilt and signed off by release
run 024 at commit 4df7ca6; ``make signoff`` and CI no longer run them.

Release 1.5 is the base grade with the register port mended for requests
that meet a core reset (run 025 gives the fault and its cause). The patch
``eco/reg/rtl.patch``, applied after the 1.4 patch, gives the cfg side
a reset synchroniser of ``core_rst_n`` on ``cfg_clk``. The cfg side takes
no acknowledge while it sees the core in reset, and it keeps the request
level high for a request that was acknowledged and still requested when the
reset came, until the core side has carried it out again. The port now
meets Interface (``interface.rst``), Resets, Requests across a reset. No
other register, port, latency or cycle changes. The release is laid out
again at 941 ps by the 1.4 stages with the released outline, pins and
abstract, and it is signed off by ``signoff/pse-reg.toml`` with the 1.4
limits.

The bench gains a sweep in its ``core_reset`` run (``eco/reg/bench.patch``):
MASK 1 reads and writes, each released at the acknowledge, 6 or 20 cycles
into the reset or after it, and a STATUS read, with the fall of
``core_rst_n`` moved from 0 to 40 ``core_clk`` cycles after the request, 369
trials in all. Each trial is classed by what the bench saw at the fall, and
the run checks that no ``reg_ack`` rises inside the reset, the data of the
handshake and the register read back after the reset. On the 1.4 RTL the run
fails at 941 and 842 ps (``make reg-core-reset-before``), and on 1.5 and 2.2
every bench run passes.

The record sign-off and checks of 1.5 and 2.2 are run 025
(``runs/025-reg-signoff.rst``), from which their figures come.

.. figure:: img/reg.png

   Release 1.5. The 18 macro clock gates and their buffers are in red, with
   the clock branch to the ten macros, and the 41 spare groups are in cyan.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - setup at SS, ``func`` / ``shift``
     - +34.8 / +3,493.7 ps
     - +34.9 / +3,490.3 ps
   * - setup at TT / FF, ``func``
     - +154.6 / +216.4 ps
     - +153.8 / +219.1 ps
   * - hold at SS / TT / FF, both modes
     - +23.5 / +15.4 / +7.7 ps
     - +26.0 / +15.1 / +7.0 ps
   * - power at TT, workload activity
     - 56.5 mW
     - 57.2 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.03% / 0.91%
     - 0.94% / 0.93%
   * - cells, synthesised / placed
     - 44,330 / 54,636
     - 43,834 / 55,007
   * - synthesised cell area, share of the outline's budget
     - 48.15%
     - 6,595.6 um2, 47.99%
   * - SLVT share of cells
     - 9.5%
     - 13.0% (7,125 of 55,007)
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 22.3 / 16.7 ps
     - 20.3 / 16.3 ps
   * - macro clock pins against the flops' mean, SS
     - +3.6 to +16.3 ps
     - -1.8 to +7.5 ps
   * - ``core_clk`` pin load, SS
     - 8.86 fF
     - 10.36 fF
   * - ``cfg_clk`` pin load, SS
     - 5.14 fF
     - 7.46 fF
   * - spare cells
     - 656, every site within 22.9 um
     - 656, every site within 22.5 um
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 60 flops
     - 554 / 550 / 62 flops
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Hold by class
~~~~~~~~~~~~~

The worst hold slack by class was read by ``make hold-classes`` on run 025.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 56.8
     - 35.6
     - 26.1
   * - port outputs
     - 78.0
     - 51.1
     - 34.9
   * - register to register
     - 26.0
     - 15.1
     - 8.6
   * - clock gate enables
     - 116.2
     - 74.6
     - 51.1
   * - into macro pins
     - 43.8
     - 20.2
     - 7.0
   * - out of macro pins
     - 221.7
     - 
     - 197.0
   * - synchronisers
     - 35.6
     - 22.2
     - 14.7

Behind an encoder core's clock tree (``make core-clock`` at 941 ps, with
points made from the 1.5 SS view, 42.9 to 105.4 ps at the ``core_clk`` pin
at SS) the worst hold is +8.40 ps (FF, flop to flop).

Closed
~~~~~~

Runs 025 and 026 close the following for 1.5:

- the whole sign-off run of ``signoff/pse-reg.toml`` (SIGNOFF PASS, 29
  checks, recorded in ``runs/signoff.csv``), with setup and hold met in both
  modes at SS, TT and FF with extracted parasitics and 57.2 mW at TT against
  the goal of 80 mW
- the bench's sweep of requests that meet a core reset, which fails on the
  1.4 RTL (``make reg-core-reset-before``)
- every check and bad case of ``make reg-own-checks``: the LEF abstract
  equal to the released one, the Liberty comparison against 1.4 with the
  two added arcs that ``eco/reg/liberty_added.txt`` lists, output
  transitions within 1.3's worst, the spare check, scan chains, the
  equivalence proof of the routed netlist with every spare left out, the
  latency, clock, Vt mix, floorplan, reset from X, delivered SDC and model
  checks, the encoder-core clock range of 40 to 110 ps at 941 ps with points
  made from the 1.5 SS view, hold by class, and the gating check with its
  bad cases
- the count wrap test and its mutant case
- the release run of 1.5 and 2.2 from a clean checkout (run 026)

No item of 1.5 stands in ``signoff/pending``.

Open
~~~~

The following are listed because no check fails on them.

- The views gain the recovery and removal arcs of ``core_rst_n`` against
  ``cfg_clk`` (SS: setup 98.6 ps, hold -49.4 ps), since the reset now also
  enters a synchroniser on ``cfg_clk``. The reset stays asynchronous, and
  the delivered SDC bounds it as before.
- The ``core_clk`` tree is longer than in 1.4: insertion in the SS view
  193.1 / 226.2 ps (min / max) against 167.8 / 209.1 ps. No target covers
  it.
- In the trials whose acknowledge rises within one ``cfg_clk`` period of the
  fall of ``core_rst_n`` (39 of 369 at 941 ps in run 025), the bench accepts the value from
  before or from after the reset, and a write either stored or lost, since
  the rule lets an acknowledge at the first edge after the fall carry the
  state from before the reset. The design repeats such a write when
  ``reg_req`` was still high before that edge, which the bench does not
  require.
- Seven DRC draws (the default draw and seeds 1 to 6), each clean, read
  162 of the 270 windows. The 108 that none read, 38 of them with logic
  cells, are listed in ``runs/025-drc-windows-1.5.txt``.
- Mutants 7, 8 and 108 survive sign-off's mutant check, as 7, 8 and 107 did
  on 1.4 (108 is at the same place as 1.4's 107); the gating check and the
  count wrap test kill 7 and 8.
- The macros' power follows their access duty over the workload run, as in
  1.4.
- A RATE or MASK write raised while an earlier request is still being
  finished (the repeat of a request that met a core reset, or a request
  that a cfg reset left in the core side) can be overtaken by a header,
  which is then merged with the old table or mask. The second case goes
  back to release 1.0. Release 1.6 mends it.

Release 2.2
-----------

Release 2.2 is commit e04f9a8, released with 1.5 in run 026.

Release 2.2 is the 1.1875 GHz grade with the register port mended: the
function of release 1.5 laid out at 842 ps by the 2.1 stages and settings
(the area goal, ``MACRO_CLOCK_AIM=-8``, ``MACRO_CLOCK_VTS="SL R"`` and
``BUFFER_EVERY_OUTPUT=1``) with the released outline, pins and abstract. It
is signed off by ``signoff/pse-fast-reg.toml`` with the 2.1 limits.

.. figure:: img/fast-reg.png

   Release 2.2, drawn as release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - setup at SS, ``func`` / ``shift``
     - +25.0 / +3,459.8 ps
     - +40.4 / +3,486.3 ps
   * - setup at TT / FF, ``func``
     - +127.9 / +165.6 ps
     - +128.8 / +174.9 ps
   * - hold at SS / TT / FF, both modes
     - +23.1 / +14.4 / +8.5 ps
     - +26.3 / +15.9 / +7.9 ps
   * - power at TT, workload activity
     - 62.8 mW
     - 63.6 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.99% / 0.97%
     - 1.05% / 0.94%
   * - cells, synthesised / placed
     - 44,994 / 55,101
     - 44,956 / 56,137
   * - synthesised cell area, share of the outline's budget
     - 6,687.4 um2, 48.66%
     - 6,699.7 um2, 48.75%
   * - SLVT share of cells
     - 18.6%
     - 19.4% (10,908 of 56,137)
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 18.8 / 16.8 ps
     - 16.1 / 10.8 ps
   * - macro clock pins against the flops' mean, SS
     - -2.0 to +7.1 ps
     - -2.0 to +6.4 ps
   * - ``core_clk`` pin load, SS
     - 6.82 fF
     - 2.74 fF
   * - ``cfg_clk`` pin load, SS
     - 7.99 fF
     - 7.35 fF
   * - spare cells
     - 656, every site within 22.6 um
     - 656, every site within 22.8 um
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 60 flops
     - 554 / 550 / 62 flops
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Hold by class
~~~~~~~~~~~~~

The worst hold slack by class was read by ``make hold-classes`` on run 025.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 62.3
     - 42.3
     - 29.2
   * - port outputs
     - 89.8
     - 60.1
     - 43.0
   * - register to register
     - 26.3
     - 15.9
     - 7.9
   * - clock gate enables
     - 114.2
     - 76.4
     - 53.0
   * - into macro pins
     - 42.8
     - 22.1
     - 10.4
   * - out of macro pins
     - 206.0
     - 
     - 182.5
   * - synchronisers
     - 35.5
     - 22.8
     - 14.7

Behind an encoder core's clock tree (``make core-clock`` at 842 ps, with
points made from the 2.2 SS view, 42.3 to 105.2 ps at the ``core_clk`` pin
at SS) the worst hold is +8.70 ps (FF, flop to flop).

Closed
~~~~~~

Runs 025 and 026 close the following for 2.2:

- the whole sign-off run of ``signoff/pse-fast-reg.toml`` (SIGNOFF PASS, 29
  checks, recorded in ``runs/signoff.csv``), with setup and hold met in both
  modes at SS, TT and FF and 63.6 mW at TT against the goal of 80 mW
- the bench's sweep of requests that meet a core reset, which fails on the
  1.4 RTL at 842 ps
- every check and bad case of ``make fast-reg-own-checks``, as for 2.1: the
  macro gate report with its rule and bad cases (on a copy of the 2.2 report
  with bank 0's read pin moved to +16.3 ps, and on a negative enable
  slack), the core clock points from the 2.2 SS view and their bad case on
  2.0, the Liberty comparison against 2.1 with the two listed added arcs,
  and the other checks listed for 1.5
- the count wrap test and its mutant case
- the release run of 1.5 and 2.2 from a clean checkout (run 026)

No item of 2.2 stands in ``signoff/pending``.

Open
~~~~

- The views gain the same two arcs of ``core_rst_n`` against ``cfg_clk`` as
  in 1.5.
- The ``core_clk`` pin loads 2.74 fF at SS against 6.82 fF in 2.1, so the
  core clock points carry 8.72 fF on each ``core_clk`` leaf.
- The bench's acceptance of either value in the trials within one
  ``cfg_clk`` period of the fall, as for 1.5.
- Seven DRC draws, each clean, read 161 of the 270 windows. The 109 that
  none read, 39 of them with logic cells, are listed in
  ``runs/025-drc-windows-2.2.txt``.
- Mutants 7, 8 and 108 survive, as on 1.5.
- The macro pins' aim of -8 ps under the placement estimate comes from the
  2.1 trials, as in 2.1; the macro gate report holds the band.
- A waiting table or mask write can be overtaken by a header, as in 1.5.
  Release 2.3 mends it.

Release 1.6
-----------

Release 1.6 is the base grade with headers held for a waiting table or mask
write: the function of release 1.5, in which a RATE or MASK write raised
while an earlier request was still being finished (a repeat after a core
reset, or a request that a cfg reset left in the core side) could be
overtaken by a header and wait for that superblock's whole merge (run 027
gives the fault and its cause). The patch ``eco/admit/rtl.patch``, applied
after the 1.5 patch, gives the cfg side a level that is high while such a
write is requested and not yet passed to the core side. The level crosses
through its own synchroniser and holds header admission there. It is not
reset, so a write raised while the cfg side is leaving a cfg reset holds
headers too. The port now meets the held-write rule of Interface
(``interface.rst``), Register map, in these cases. No register, port or
latency changes. The release is laid out again at 941 ps by the 1.4 stages
with the released outline, pins and abstract, with a port buffer on every
switching output and the ``core_clk`` root buffer kept within 60 um of the
pin. It is signed off by ``signoff/pse-admit.toml`` with the 1.4 limits.

The bench's ``trees`` run ends with a write wait sweep
(``eco/admit/bench.patch``): MASK 0 and RATE writes whose values change the
decisions of one superblock, raised inside a core reset behind a repeated
STATUS read, in the first ``cfg_clk`` cycle after that reset, and in the
first ``cfg_clk`` cycle after a cfg reset that left a held write in the core
side, with the header sent 13 to 100 ``core_clk`` cycles after the write's
``reg_req`` rises, 264 trials in all. Each trial checks the decision items
against those of the new value, the acknowledge and the read-back. On the
1.5 RTL the run fails at 941 and 842 ps (``make admit-before``), and on 1.6
and 2.3 every bench run passes.

The record sign-off and checks of 1.6 and 2.3 are run 027
(``runs/027-admit-signoff.rst``), from which their figures come.

.. figure:: img/admit.png

   Release 1.6, drawn as release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - setup at SS, ``func`` / ``shift``
     - +34.9 / +3,490.3 ps
     - +37.8 / +3,630.9 ps
   * - setup at TT / FF, ``func``
     - +153.8 / +219.1 ps
     - +165.9 / +224.3 ps
   * - hold at SS / TT / FF, both modes
     - +26.0 / +15.1 / +7.0 ps
     - +18.8 / +13.5 / +8.0 ps
   * - power at TT, workload activity
     - 57.2 mW
     - 57.2 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.94% / 0.93%
     - 1.04% / 0.88%
   * - cells, synthesised / placed
     - 43,834 / 55,007
     - 44,081 / 55,978
   * - synthesised cell area, share of the outline's budget
     - 6,595.6 um2, 47.99%
     - 6,607.7 um2, 48.08%
   * - SLVT share of cells
     - 13.0%
     - 12.2%
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 20.3 / 16.3 ps
     - 24.6 / 22.6 ps
   * - macro clock pins against the flops' mean, SS
     - -1.8 to +7.5 ps
     - +6.3 to +18.4 ps
   * - ``core_clk`` pin load, SS
     - 10.36 fF
     - 10.29 fF
   * - ``core_clk`` insertion of the SS view, min / max
     - 193.1 / 226.2 ps
     - 188.2 / 229.3 ps
   * - spare cells
     - 656, every site within 22.5 um
     - 656, every site within 22.6 um
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 62 flops
     - 554 / 550 / 63 flops
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Behind an encoder core's clock tree (``make core-clock`` at 941 ps, with
points made from the 1.6 SS view, 42.9 to 105.4 ps at the ``core_clk`` pin
at SS) the worst hold is +6.05 ps (FF, ``scan_in[2]`` into a flop of the
symbol table). Hold by class is given in run 027.

Closed
~~~~~~

Release 1.6 is commit 4411cfe, and its release run is run 028
(``runs/028-release-1.6-2.3.rst``). Runs 027 and 028 close the following
for 1.6:

- the whole sign-off run of ``signoff/pse-admit.toml`` (SIGNOFF PASS, 29
  checks, recorded in ``runs/signoff.csv``), with setup and hold met in both modes at SS, TT
  and FF and 57.2 mW at TT against the goal of 80 mW
- the release run from a clean checkout (``make release``, run 028): SIGNOFF
  PASS with the release bars, 30 checks, the recorded figures met again, and
  the layout and views rebuilt equal to run 027's
- the bench's write wait sweep, which fails on the 1.5 RTL, and the core
  reset sweep, which fails on the 1.4 RTL (``make admit-before``)
- every check and bad case of ``make admit-own-checks``, as listed for 1.5,
  with the Liberty comparison made against 1.5 and no arc added
- the count wrap test and its mutant case

No item of 1.6 stands in ``signoff/pending``.

Open
~~~~

The following are listed because no check fails on them.

- The macro clock pins arrive 6.3 to 18.4 ps after the flops' mean at SS,
  later than in 1.5 (-1.8 to +7.5 ps). The base grade's macro gate report
  sets no band, as in 1.4.
- The setup of ``reg_req``, ``reg_we`` and ``reg_addr`` against ``cfg_clk``
  grows from at most 74 ps to at most 172 ps at SS, since these inputs now
  also reach the header hold level, and ``cand_ready``'s clock-to-output
  from 475.8 to 539.7 ps. Both stay within their port budgets.
- A header transferred within twelve ``core_clk`` cycles after the write's
  ``reg_req`` rises is left free by the rule, and the sweep does not check
  it. The sweep uses one superblock and one value for each write kind, and
  each kind covers every second header distance.
- Four DRC draws (the default draw and seeds 1 to 3), each clean, read
  133 of the 270 windows. The 137 that none read, 65 of them with logic
  cells, are listed in ``runs/027-drc-windows-1.6.txt``.
- Mutants 7, 8 and 109 survive sign-off's mutant check (109 is at the place
  of 1.5's 108); the gating check and the count wrap test kill 7 and 8.
- The macros' power follows their access duty over the workload run, as in
  1.4.

Release 2.3
-----------

Release 2.3 is the 1.1875 GHz grade with headers held for a waiting write:
the function of release 1.6 laid out at 842 ps by the 2.1 stages and
settings (the area goal, ``MACRO_CLOCK_AIM=-8``, ``MACRO_CLOCK_VTS="SL R"``
and ``BUFFER_EVERY_OUTPUT=1``), with the ``core_clk`` root buffer kept
within 60 um of the pin, in the released outline and with the released pins
and abstract. It is signed off by ``signoff/pse-fast-admit.toml`` with the
2.1 limits.

.. figure:: img/fast-admit.png

   Release 2.3, drawn as release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - setup at SS, ``func`` / ``shift``
     - +40.4 / +3,486.3 ps
     - +21.3 / +3,694.4 ps
   * - setup at TT / FF, ``func``
     - +128.8 / +174.9 ps
     - +129.7 / +174.5 ps
   * - hold at SS / TT / FF, both modes
     - +26.3 / +15.9 / +7.9 ps
     - +25.3 / +13.7 / +8.0 ps
   * - power at TT, workload activity
     - 63.6 mW
     - 63.5 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.05% / 0.94%
     - 0.99% / 0.94%
   * - cells, synthesised / placed
     - 44,956 / 56,137
     - 44,486 / 55,530
   * - synthesised cell area, share of the outline's budget
     - 6,699.7 um2, 48.75%
     - 6,672.3 um2, 48.55%
   * - SLVT share of cells
     - 19.4%
     - 18.1%
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 16.1 / 10.8 ps
     - 17.4 / 16.9 ps
   * - macro clock pins against the flops' mean, SS
     - -2.0 to +6.4 ps
     - -6.1 to +5.4 ps
   * - ``core_clk`` pin load, SS
     - 2.74 fF
     - 9.94 fF
   * - ``core_clk`` insertion of the SS view, min / max
     - 233.2 / 262.8 ps
     - 203.4 / 234.8 ps
   * - spare cells
     - 656, every site within 22.8 um
     - 656, every site within 22.6 um
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 62 flops
     - 554 / 550 / 63 flops
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Behind an encoder core's clock tree (``make core-clock`` at 842 ps, with
points made from the 2.3 SS view, 42.9 to 105.4 ps at the ``core_clk`` pin
at SS) the worst hold is +6.79 ps (FF, flop to flop). Hold by class is given
in run 027.

Closed
~~~~~~

Release 2.3 is commit 4411cfe, and its release run is run 028
(``runs/028-release-1.6-2.3.rst``). Runs 027 and 028 close the following
for 2.3:

- the whole sign-off run of ``signoff/pse-fast-admit.toml`` (SIGNOFF PASS,
  29 checks, recorded in ``runs/signoff.csv``), with setup and hold met in
  both modes at SS, TT and FF and 63.5 mW at TT against the goal of 80 mW
- the release run from a clean checkout (``make release``, run 028): SIGNOFF
  PASS with the release bars, 30 checks, the recorded figures met again, and
  the layout and views rebuilt equal to run 027's
- the bench's write wait sweep, which fails on the 1.5 RTL at 842 ps
- every check and bad case of ``make fast-admit-own-checks``, as for 2.2,
  with the Liberty comparison made against 2.2 and no arc added, and the
  core clock points made from the 2.3 SS view
- the count wrap test and its mutant case

No item of 2.3 stands in ``signoff/pending``.

Open
~~~~

- The sweep's limits, as for 1.6.
- Four DRC draws, each clean, read 131 of the 270 windows. The 139 that
  none read, 70 of them with logic cells, are listed in
  ``runs/027-drc-windows-2.3.txt``.
- Mutants 7, 8 and 109 survive, as on 1.6.
- The macro pins' aim of -8 ps under the placement estimate comes from the
  2.1 trials, as in 2.1; the macro gate report holds the band.

Targets and results
-------------------

The table gives the targets against the measured results of releases 1.0 to
1.3, 2.0, 1.4 and 2.1. The figures of 1.0 to 1.3 come from release run 015,
those of 2.0 from runs 017 and 018, those of 1.4 from runs 020 and 021, and
those of 2.1 from runs 023 and 024. Releases 1.5 and 2.2 are given against
1.4 and 2.1 in their own sections above, from runs 025 and 026, and releases
1.6 and 2.3 against 1.5 and 2.2, from run 027, whose recorded figures
release run 028 met again.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 2.0
     - 1.4
     - 2.1
     - From
   * - clock ``core_clk``, setup at SS, 5% OCV, 28 ps uncertainty
     - 941 ps (2.0, 2.1: 842 ps), slack at least 0
     - +31.4 ps (``func``), +3,371.7 ps (``shift``)
     - +31.4 ps, +3,356.2 ps
     - +31.1 ps, +3,367.4 ps
     - +31.1 ps, +3,367.0 ps
     - +29.0 ps, +3,511.6 ps
     - +34.8 ps, +3,493.7 ps
     - +25.0 ps, +3,459.8 ps
     - sign-off
   * - setup at TT / FF, ``func``
     - slack at least 0
     - +178.7 / +236.3 ps
     - +177.0 / +234.7 ps
     - +177.0 / +234.0 ps
     - +176.7 / +233.6 ps
     - +126.6 / +173.5 ps
     - +154.6 / +216.4 ps
     - +127.9 / +165.6 ps
     - sign-off
   * - hold, SS / TT / FF, both modes
     - slack at least 0
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.1 ps
     - +15.0 / +10.6 / +6.2 ps
     - +15.0 / +10.6 / +6.2 ps
     - +21.1 / +12.7 / +4.3 ps
     - +23.5 / +15.4 / +7.7 ps
     - +23.1 / +14.4 / +8.5 ps
     - sign-off
   * - cells
     - about 50,000, ceiling 100,000
     - 44,252 synthesised, 54,082 routed
     - 54,289 routed
     - 54,953 placed with the spares
     - 54,953 placed, as 1.2
     - 45,247 synthesised, 54,751 routed with the spares
     - 44,330 synthesised, 54,636 routed with the spares
     - 44,994 synthesised, 55,101 routed with the spares
     - synthesis and sign-off
   * - synthesised cell area
     - 2.0, 1.4 and 2.1: at most 6,734.4 um2 (48% +- 1% of the free core)
     - 6,594.8 um2
     - 
     - 
     - 
     - 6,712.7 um2, 48.84%
     - 6,617.0 um2, 48.15%
     - 6,687.4 um2, 48.66%
     - outline, floorplan check
   * - cells added by a change
     - 1.1: at most 440. 1.2: at most 900, none moved, only ``eco_clkbuf_0``
       removed
     - 
     - 207 added
     - 624 added, 1 removed, 0 moved or resized
     - 0 added, removed, moved or resized (1.3: all at most 0)
     - (new layout)
     - (new layout)
     - (new layout)
     - sign-off (``frozen``, goals)
   * - spare cells
     - 443 to 850, every site within 25 um of a group
     - 
     - 
     - 656 in 41 groups, 22.4 um
     - 11 in use, 645 unused, 22.4 um
     - 656 in 41 groups, none in use, 22.8 um
     - 656 in 41 groups, none in use, 22.9 um
     - 656 in 41 groups, none in use, 22.6 um
     - ``make spare-cells``, ``make stall-spare-cells``,
       ``make fast-spare-cells``, ``make power-spare-cells``
   * - outline
     - 1.2:1, die area at most 26,366.6 um2
     - 177.876 x 148.230 um
     - unchanged
     - unchanged
     - unchanged
     - unchanged, LEF equal to 1.0's
     - unchanged, LEF equal to 1.0's
     - unchanged, LEF equal to 1.0's
     - sign-off goal, ``make fast-lef-check``, ``make power-lef-check``
   * - throughput (``superblock_cycles``)
     - at most 384 cycles
     - 342
     - 342
     - 342
     - 342
     - 342
     - 342
     - 342
     - bench workload run
   * - merge latency at the bank pins
     - at most 11 cycles
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - latency check
   * - static IR drop per rail
     - at most 3%
     - 2.03% (``VDD``), 1.94% (``VSS``)
     - 2.03%, 1.94%
     - 2.03%, 1.94%
     - 2.03%, 1.94%
     - 2.27%, 2.17%
     - 1.03%, 0.91%
     - 0.99%, 0.97%
     - sign-off
   * - SLVT share of cells
     - at most 28%
     - 11.8%
     - 11.8%
     - 11.7%
     - 11.7%
     - 16.5%
     - 9.5%
     - 18.6%
     - Vt mix check
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0, seeds 5 to 15 clean
     - 0 and 0, eight draws clean
     - 0 and 0, thirteen draws clean
     - 0 and 0, thirteen draws clean
     - 0 and 0, thirteen draws clean
     - sign-off
   * - coverage of the RTL by the bench
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100% (the 1.1 bench)
     - 100% and 100% (the 1.3 bench)
     - 100% and 100% (the 1.3 bench)
     - 100% and 100% (the 1.3 bench)
     - 100% and 100% (the 1.3 bench)
     - sign-off
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - sign-off
   * - ``core_clk`` skew at the flops, SS
     - 1.2, 2.0, 1.4 and 2.1: at most 30 ps
     - 27.2 ps
     - 49.5 ps
     - 27.4 ps
     - 29.1 ps (1.3: at most 30)
     - 26.0 ps
     - 22.3 ps
     - 18.8 ps
     - clock check
   * - ``core_clk`` insertion in the SS view, min / max
     - 1.2: within 5 ps of 1.0
     - 187.5 / 230.0 ps
     - 187.5 / 253.2 ps
     - 187.6 / 230.0 ps
     - 187.6 / 231.7 ps (1.3: within 2 ps of 1.2)
     - 171.9 / 209.9 ps
     - 167.8 / 209.1 ps
     - 185.5 / 216.3 ps
     - ``make spares-arc-targets``, ``make fast-liberty-compare``
   * - ``cand_ready`` clock-to-output, SS, late
     - 1.2: within 5 ps of 1.0
     - 586.5 ps
     - 611.3 ps (+24.7)
     - 593.4 ps (+6.9), **missed**
     - within 1 ps of 1.2
     - 459.3 ps
     - 504.5 ps
     - 499.0 ps
     - as above
   * - other arcs that 1.1 moved by over 5 ps
     - 1.2: within 5 ps of 1.0, ``scan_out`` aside
     - 
     - 
     - 5 pins missed (Pending arcs under Release 1.2)
     - every arc within 5 ps of 1.2 (1.3 target)
     - (new layout, ``doc/integration.rst``)
     - (new layout, ``doc/integration.rst``)
     - (new layout, ``doc/integration.rst``)
     - as above
   * - port registers from the mean, SS
     - within 47 ps (2.0, 2.1: 42.1 ps)
     - 11.2 ps
     - 14.8 ps
     - 14.0 ps
     - 15.7 ps
     - 11.7 ps
     - 9.6 ps
     - 9.1 ps
     - sign-off
   * - power at TT, workload activity, each macro's typical view with its
       stated figure added
     - 1.4, 2.1: at most 80 mW
     - 101.7 mW
     - 101.7 mW
     - 101.7 mW
     - 101.7 mW
     - 113.8 mW
     - 56.5 mW
     - 62.8 mW
     - sign-off

Files and targets
-----------------

``build/`` holds every result and is never committed. The released LEF
abstract and the Liberty views of the nine releases are kept in ``views/``.
``make``, ``make signoff``, ``make release`` and CI build and judge releases
1.5 and 2.2 only. The rules, stages, patches and ECO scripts of releases
1.0 to 2.1 stay in the tree for reference and run at commit 4df7ca6, where
``make release`` rebuilt and signed off all seven (run 024).

.. list-table::
   :header-rows: 1

   * - Release
     - Patches and design file
     - Layout stages
     - Make rules
   * - 1.1
     - patches in ``eco/``
     - ``flow/eco_*.tcl``
     - ``scripts/eco*.mk``
   * - 1.2
     - 
     - ``flow/spares_*.tcl``
     - ``scripts/spares*.mk``, ``scripts/spare_checks.mk``
   * - 1.3
     - patches, design file and change file in ``eco/stall/``
     - ``flow/stall_*.tcl``
     - ``scripts/stall*.mk``
   * - 2.0
     - design file in ``eco/fast/`` (no patch)
     - those of 1.0, with ``flow/pins_released.tcl`` for the pins
     - ``scripts/fast*.mk``, ``scripts/count_wrap.mk``
   * - 1.4
     - patch and design file in ``eco/power/``
     - those of 1.0, with ``flow/macro_gates.tcl`` in the tree stage
     - ``scripts/power*.mk``, ``scripts/gating.mk``
   * - 2.1
     - design file in ``eco/fast-power/`` (the 1.4 patch)
     - those of 1.0, with ``flow/pins_released.tcl`` for the pins and
       ``flow/macro_gates.tcl`` in the tree stage
     - ``scripts/fast_power*.mk``
   * - 1.5
     - patch, bench patch, design file and added Liberty arcs in ``eco/reg/``
       (after the 1.4 patch)
     - those of 1.4
     - ``scripts/reg.mk``, which runs the 1.4 rules
   * - 2.2
     - design file in ``eco/fast-reg/`` (the 1.5 patches)
     - those of 2.1
     - ``scripts/reg.mk``, which runs the 2.1 rules

The functional constraints of 2.0 are in ``constraints/pse_fast_func.sdc``,
which reads those of the base grade. The gating check of 1.4 is in
``tests/gating/``, and the latency bench that counts on the ungated clock is
``tests/latency/pse_latency_gated_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make signoff``
     - releases 1.5 and 2.2 built, each with its whole sign-off run and the
       project's own checks
   * - ``make release``
     - the same with the release bars, into ``build/signoff/release-reg``
       and ``release-fast-reg``
   * - ``make reg-final reg-views``, ``make fast-reg-final fast-reg-views``
     - releases 1.5 and 2.2: the 1.4 and 2.1 rules on the mended sources,
       into ``build/reg`` and ``build/fast-reg``, with their views
   * - ``make reg-own-checks``, ``make fast-reg-own-checks``, ``make
       reg-count-wrap``, ``make fast-reg-count-wrap``
     - every project check and bad case on the 1.5 and 2.2 layouts, and the
       count wrap on their sources
   * - ``make reg-core-reset-before``
     - the bench's ``core_reset`` run on the 1.4 RTL at 941 and 842 ps, which
       must fail
   * - ``make reg-image``, ``make fast-reg-image``
     - the pictures of the 1.5 and 2.2 layouts
   * - ``make gds views``
     - release 1.0 from RTL to GDS, and the hand-off views in
       ``build/views/``
   * - ``make eco-layout eco-views``
     - release 1.1: the patched copy, its reference netlist, the ECO on the
       1.0 database through GDS, and the 1.1 views in ``build/eco/views/``
   * - ``make eco-sim``
     - the patched bench on the patched RTL in the simulator
   * - ``make spares-layout spares-views``
     - release 1.2: the clock repair and the spare groups on the 1.1 database
       through GDS, and the 1.2 views in ``build/spares/views/``
   * - ``make stall-layout stall-views``
     - release 1.3: the change file on the 1.2 database with fill, checked
       against the checksums of release run 013, through GDS, and the 1.3
       views in ``build/stall/views/``
   * - ``make stall-equivalence-bad``, ``make stall-drc-windows``
     - release 1.3: the two bad cases of the proof (the first ends without a
       verdict, see Release 1.3), and the DRC windows with changed wiring that
       the draws read
   * - ``make fast-final fast-views``
     - release 2.0: the 1.3 sources synthesised at 842 ps and laid out by the
       1.0 stages into ``build/fast/flow``, and the 2.0 views in
       ``build/fast/views/``
   * - ``make fast-own-checks``, ``make fast-count-wrap fast-count-wrap-bad``,
       ``make fast-drc-windows``
     - release 2.0: every project check and bad case on the 2.0 layout, the
       count wrap and its mutant case, and the DRC windows that the 2.0 draws
       read
   * - ``make power-final power-views``
     - release 1.4: the 1.3 sources with the macro clock gates, synthesised at
       941 ps and laid out by the 1.0 stages with ``GATED_MACRO_CLOCKS=1``
       into ``build/power/flow``, and the 1.4 views in
       ``build/power/views/``
   * - ``make power-own-checks``, ``make gating-duty``,
       ``make power-macro-gates``, ``make power-drc-windows``
     - release 1.4: every project check and bad case on the 1.4 layout (the
       gating check among them), the access duty of each macro clock pin on
       the 1.3 RTL over every bench run, the gated macro pins at SS, TT and
       FF, and the DRC windows that the 1.4 draws read
   * - ``make fast-power-final fast-power-views``
     - release 2.1: the 1.4 sources synthesised at 842 ps with the area goal
       and laid out by the 1.0 stages with the macro clock gates into
       ``build/fast-power/flow``, and the 2.1 views in
       ``build/fast-power/views/``
   * - ``make fast-power-own-checks``, ``make fast-power-macro-gates``,
       ``make fast-power-drc-windows``
     - release 2.1: every project check and bad case on the 2.1 layout (the
       macro gate report, the gating check and the core clock points among
       them), and the DRC windows that the 2.1 draws read
   * - ``make path-groups``
     - setup path groups of a routed layout at SS, with what Vt and sizing
       gain on each (``doc/plan.rst``)
   * - ``make sim``
     - the bench in the simulator, four states, one run per entry of
       ``design.json``
   * - ``make sim-verilator``
     - the bench in Verilator, as the sign-off runs it
   * - ``make lanes``
     - trial synthesis at ``LANES`` = 1, 2 and 3

At releases 1.5 and 2.2, ``make test`` (as CI runs it through ``.ci/run``)
covers the model and its cases, reset from X on the 1.5 RTL, the bench with
coverage and mutants of 1.5 and of 2.2, the ``core_reset`` run on the 1.4
RTL that must fail, the count wrap and its mutant case, the gating check on
the 1.5 RTL with its bad cases, and the bad case of the core clock points.
On 2.2 it runs the flow through placement with its checks of the 842 ps
constraints, and the equivalence, early sign-off, floorplan and Vt mix
checks. All 14 of 14 steps passed on a clean clone of e04f9a8 in 1,583 s of step
time (1,595 s with the package installation) on seven cores, with an empty
HOME (``env -i`` with only ``PATH`` set, run 026).
