Plan
====

The partition search engine chooses the AV1 coding-tree partition of each
64x64 superblock. It forms the rate-distortion cost of every candidate that
mode decision sends, merges the quad tree bottom-up in its merge lanes and
streams the winning partitions, with the mode records of their leaf blocks, to
the entropy coder. One instance serves each encoder core. The block is
hardened flat in ASAP7 as the level and top module ``pse``. It runs at
1.0625 GHz (941 ps) on ``core_clk`` and holds about 50,000 cells and ten SRAM
macros.

The ports, formats, registers and reset behaviour are specified in
Interface (``interface.rst``). The units, the cost bank layout, the merge
pipeline and the scheduling rules are described in Microarchitecture
(``microarchitecture.rst``).

Size parameter
--------------

``LANES`` in ``pse_pkg`` sets the number of merge lanes. It accepts 1 to 3 and
is set to 2. The value was chosen by a trial synthesis at each lane count at
941 ps on the SS libraries (run 001, RTL at commit 87a886c), read together
with the throughput derived below.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area with macros (um2)
     - Worst setup slack at SS, synthesis estimate (ps)
   * - 1
     - 30,351
     - 12,387.5
     - +3
   * - 2
     - 44,047
     - 14,289.5
     - +2
   * - 3
     - 58,191
     - 16,253.4
     - 0

Two lanes come nearest the estimate of 50,000 cells, and a third lane adds
no throughput (see Throughput). The frozen RTL synthesises to 44,252 cells
at two lanes, and scan, the clock trees and repair take the placed design to
about 48,000.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - everything except the cfg side of the register port
   * - ``cfg_clk``
     - 4 ns
     - 10 ns
     - cfg side of the register port, asynchronous to ``core_clk``

There are two modes. In the functional mode (``func``) ``scan_mode`` and
``scan_en`` are held low. In the shift mode (``shift``) both clocks run at
100 MHz and the chains shift. Setup uncertainty is 28 ps and hold uncertainty
8 ps on both clocks in both modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Derate
   * - setup
     - SS, 0.63 V, 100 C
     - 5% early and late on cells and nets
   * - hold
     - SS, and FF at 0.77 V, 0 C
     - 5% early and late on cells and nets
   * - SRAM macros
     - typical view only (0.7 V, 25 C) at every corner
     - 10% early and late

The register handshake is the only crossing between the clocks. Request and
acknowledge pass through two-flop synchronisers, as does the level that holds
headers for a requested table or mask write, and address, data and read data
are stable while qualified. Each direction is therefore bounded by a
``set_max_delay`` of one ``core_clk`` period without clock latency, and hold
is not checked between the two clocks. The reset inputs are asynchronous and
enter through their reset synchronisers. ``core_rst_n`` has a second one on
``cfg_clk``, through which the register port's cfg side sees a core reset.

``pse`` is the only level. Its sign-off timing is therefore already the flat
timing of the block, and no separate flat timing run is needed.

Port budgets
------------

The port budgets are the specification's. They count from the mean clock
arrival at the block's registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The terms below are taken
from the kit's SS Liberty for the LVT scan flop (``SDFHx1_ASAP7_75t_L``) and
the RVT buffer, at a 20 ps clock slew and a few femtofarads of load.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - setup uncertainty
     - 28 ps
   * - port driver delay at SS
     - about 40 ps
   * - scan flop setup at SS
     - about 30 ps
   * - scan flop clock to output at SS
     - about 75 ps
   * - 5% derate on the port register's clock insertion
     - about 10 ps, for an assumed insertion delay of 200 ps

For an input, the time left for wire and logic up to the first register is
the period less the external delay, the uncertainty, the driver, the setup
time and the clock derate. For an output it is the period less the external
delay, the uncertainty, the clock to output delay and the clock derate. For
example, the candidate inputs leave 941 - 375 - 28 - 40 - 30 - 10 = 458 ps.
The data path inside is timed against these figures with its 5% late derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (max, min)
     - Left inside
   * - ``cand_valid``, ``cand_header``, ``cand_data``
     - ``core_clk``
     - 375 ps, 0
     - 458 ps
   * - ``cand_ready``
     - ``core_clk``
     - 375 ps, 0
     - 453 ps
   * - ``dec_ready``
     - ``core_clk``
     - 470 ps, 0
     - 363 ps
   * - ``dec_valid``, ``dec_data``
     - ``core_clk``
     - 470 ps, 0
     - 358 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 1.8 ns, 0
     - 2.09 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 1.8 ns, 0
     - 2.09 ns
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, and every
       port in shift
     - both
     - 30% of the period
     - not derived

The candidate and decision ports are registered in flops placed at their
pins, and ``cand_ready`` and ``dec_valid`` come straight from flops, so these
budgets are spent almost entirely on wire. The decision budget is the
tighter of the two because the entropy coder sits across the core. The
register port has ample margin.

With a minimum external delay of 0, hold at the port registers at FF rests on
the driver and wire delay, which must cover the 8 ps uncertainty, the flop's
hold time and the late derate on its clock. Hold repair adds delay cells
where they fall short.

In the encoder core the clock pins are driven by the core's own tree. The
budgets' reference register and the capturing flop then share that tree, but
the timer credits no common path between them, so the 5% derates act on the
insertion ahead of the pins and take about a tenth of it off input hold. A
tree of 200 ps at SS takes about 16 ps. The repair stages therefore pad every
input against a minimum delay 18 ps earlier than its budget
(``input_hold_margin``), which covers that tree with 2 ps for the spread
between the flow's timing and sign-off's.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
     - Area with 2 um halos (um2)
     - Stated power (mW)
   * - ``fakeregfile_128x64``
     - cost banks B0 to B7
     - 8
     - 8.36 x 33.6
     - 2,247
     - 3,718
     - 3 each
   * - ``fakeram7_256x256``
     - mode-record buffers 0 and 1
     - 2
     - 33.25 x 84.0
     - 5,586
     - 6,556
     - 9 each
   * - total
     - 
     - 10
     - 
     - 7,833
     - 10,274
     - 42

The sizes are those of the kit's LEF views. Both macros have their pins on
M4 along one long edge and obstructions on M1 to M4, so M5 to M9 pass over
them. Their supply pins are M4 stripes across the full width.

Both macros have a typical Liberty view only (0.7 V, 25 C). They are timed at
every corner with that view and a 10% derate, so every path that starts or
ends at a macro pin is an estimate. The views give a clock to output delay of
218 ps and a setup time of 50 ps, which become 240 ps and 55 ps with the
derate. A bank read therefore leaves 941 - 240 - 28 - 30 - 10 = 633 ps for
the rotation in ``pse_cost_xbar`` and the wire to the lanes' operand
registers, and a bank write leaves 941 - 75 - 28 - 55 - 10 = 773 ps from the
write register to the bank pins.

Outline
-------

The outline is a rectangle at 1.2:1 (width to height). The cells take 48% of
the area left by the macros and their 2 um halos.

::

   A_halo  = 8 x (8.36 + 4) x (33.6 + 4) + 2 x (33.25 + 4) x (84.0 + 4)
           = 3,718 + 6,556 = 10,274 um2
   A_core  = A_cells / 0.48 + A_halo
   H       = sqrt(A_core / 1.2),  W = 1.2 x H

The first outline rested on an estimate of about 8,000 um2 of cells after
scan insertion, which gave about 180 x 150 um. ``flow/outline.py`` now
derives it from the synthesised netlist: 6,594.8 um2 of standard cells, with
12% allowed for scan, over 0.48 gives 15,387.9 um2, and with the halos
A_core = 25,661.8 um2. The die adds a core margin of 1.08 um on each side,
and both sides are snapped to the site and row grid.

The outline was frozen at RTL freeze and never grows:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 177.876
     - 148.230
     - 26,366.6
   * - core
     - 175.716
     - 146.070
     - 25,666.8

The die is 1.200:1 and the cells take 47.98% of the core area left by the
macros and halos. ``flow/outline_frozen.tcl`` holds the frozen die; the
derivation keeps it and prints the outline the netlist would give, and the
floorplan check fails on any other die.

Floorplan
---------

::

                                    north
         +--------+-------------+-----------------------------+-------------+--------+
         |        |<            |   lane 0, symbol table      |            >|        |
    cand | input  |<  mode      |  [B0 >|< B1]  [B2 >|< B3]   |   mode     >| trace- | dec
    pins | stage, |<  buffer 0  |   crossbar in the channels  |   buffer 1 >| back,  | pins
         | cost   |<  (N)       |  [B4 >|< B5]  [B6 >|< B7]   |   (FN)     >| output |
         | form   |<            |   lane 1, decision store    |            >|        |
         +--------+-------------+-----------------------------+-------------+--------+
               south: register port, scan, core_clk at the centre, cfg_clk, resets

``>`` and ``<`` mark the pin edge of a macro. In orientation N the pins of
both macros face west, and in FN they face east. Only N and FN are used.

The data flow runs west to east. The input stage, cost formation and the
candidate pins form a column at the west edge. Mode-record buffer 0 stands
behind it with its pins facing west. Mode-record buffer 1 stands in front of
the traceback and output column at the east edge, with its pins facing east.
The eight cost banks sit at the centre in two rows of four. Each row is two
facing pairs (FN on the left, N on the right) whose pins share a channel, and
the crossbar runs in these channels and between the rows. Lane 0 and the
symbol table are placed above the banks, and lane 1 and the decision store
below.

The widths fit as follows. The two buffers with halos take 74.5 um and a bank
row 49.4 um, which leaves about 56 um of the 180 um for the two edge columns
and the bank channels. A single row of all ten macros would take 173.4 um and
leave too little for the input stage. Vertically the two bank rows take
75.2 um of the 150 um, which leaves about 75 um for the lanes.

Write data for buffer 1 (256 bits with its address and enable) and the 64 bits
of selected read data from buffer 0 cross the die from west to east. The
record select sits next to buffer 0 so that only one record crosses, and
buffer 1's write data is registered once on the way. Over a macro only M6
runs east to west, which gives 525 tracks over a bank row of 33.6 um, so the
crossing is counted in the congestion budget of the first placement.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west, middle of the edge
     - ``cand_valid``, ``cand_ready``, ``cand_header``, ``cand_data``
     - 483
     - M4, M6
   * - east, middle of the edge
     - ``dec_valid``, ``dec_ready``, ``dec_data``
     - 162
     - M4, M6
   * - south
     - ``reg_*``, ``scan_*``, ``core_clk``, ``cfg_clk``, ``core_rst_n``,
       ``cfg_rst_n``
     - 117
     - M5, M7
   * - top
     - ``VDD``, ``VSS``
     - 
     - M9

Signals are routed on M1 to M7. M8 and M9 carry power only. The kit's
technology and cell LEFs hold no antenna rules, so the flow runs no antenna
repair, and sign-off has no antenna check to apply.

Latency
-------

The specification allows at most 11 cycles from a node's first operand read
to the first read that returns its best cost to the parent. The merge
pipeline gives 9 or 10, and the latency check measured at most 10 on the
routed netlist (run 006).

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - first operand read sampled by the banks
   * - 1 to 3
     - bank reads rotated into the operand registers, symbol rates read and
       scaled by lambda
   * - 4
     - ten sums at full width, clamped
   * - 5 to 7
     - ten-way compare in three stages with mask, eligibility and tie rule
   * - 8
     - best cost sampled by its bank, or 9 when cost formation writes that
       bank's group at 8
   * - 9
     - first read that can return the best cost, 10 at most

The bound holds for one to three lanes because the scheduler spaces
dispatches so that two write-backs are never due at one edge, and the only
remaining conflict is the input's write, which alternates bank groups. The
sums and the compare may take no more stages than the table gives, so long
paths in them are fixed in the RTL. The latency check on the routed netlist
measures this at the bank pins.

Throughput
----------

A superblock takes 214 input beats (one header and 213 record beats) and the
admission of its header. The scheduler dispatches 8x8 nodes at least two
cycles apart and larger nodes at least three apart, and each lane accepts one
node every four cycles. The traceback emits one item a cycle, at most 341 for
a superblock. Two superblocks can be in flight, and a header is admitted only
when the superblock two before it has sent its last item. The sustained
interval is therefore the largest of these terms:

* the traceback length T, at most 341 cycles,
* half the sum of the merge span M and T, where M runs from admission to the
  write-back of node 84,
* the lane time of one superblock, 85 x 4 / ``LANES`` cycles,
* the input length, 214 cycles plus admission.

At two lanes the merge keeps pace with the input, because the 8x8 nodes
arrive one every 2.25 cycles and can be dispatched every 2 cycles. Node 84
cannot start before 32x32 node 83 has been written back, and node 83 not
before the beat that holds its last record, so at least two node latencies
(about 20 cycles) follow the last record beat. The specification allows about
40 for this, which gives M = 214 + 40 = 254 cycles. A third lane adds nothing
to this span, because the dispatch spacing and the input set the pace.

At one lane the lane time binds the merge. The first 8x8 node is dispatched
about 7 cycles after admission, the 82 nodes outside the last chain take
4 cycles each, and 16x16 node 79, 32x32 node 83 and node 84 then each wait a
full node latency of about 10 cycles. This gives M = 7 + 328 + 30, about
365 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Lane time (cycles)
     - Merge span M (cycles)
     - Interval at T = 341 (cycles)
     - Interval at T = 2 (cycles)
     - Limit (cycles)
   * - 1
     - 340
     - about 365
     - about 355
     - 340
     - 640
   * - 2
     - 170
     - about 254
     - 341
     - 214 plus admission
     - 384
   * - 3
     - about 113
     - about 254
     - 341
     - 214 plus admission
     - 384

At two lanes the worst case (every 8x8 node split to 4x4) is set by the
traceback at 341 cycles against the specification's 384, and half of
M + T is about 298. A superblock whose root takes NONE (two items) is set by
the input. The workload run measures the interval as the figure
``superblock_cycles``.

Power and IR drop
-----------------

The static IR drop inside the block may be at most 3% per rail, which is
21 mV on each of ``VDD`` and ``VSS`` at the nominal 0.7 V. The specification
states the macros' power as 9 mW per ``fakeram7_256x256`` and 3 mW per
``fakeregfile_128x64``, 42 mW in all, or 60 mA at 0.7 V. Sign-off adds each
stated figure to the power that the macro's own typical view gives at the
workload's activity, so every macro is counted twice over and the total and
the IR drop that rests on it are upper estimates. The power of the standard
cells comes from the activity of the workload run on the final netlist at
sign-off. The routed block drew 101.6 mW at TT over the workload run, and its
static drop was 2.03% on ``VDD`` and 1.94% on ``VSS`` (run 006). Releases 1.0
to 1.3 draw 101.7 mW, which in release 1.3 is made up as follows (run 015):

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT (mW)
   * - standard cells, internal
     - 3.74
   * - standard cells, switching
     - 3.01
   * - standard cells, leakage
     - 0.11
   * - cost banks' typical views (8)
     - 46.87
   * - mode-record buffers' typical views (2)
     - 6.01
   * - stated macro power added by sign-off
     - 42.00
   * - total
     - 101.74

The macros' views draw 51.50 mW internal, 0.10 mW switching and 1.29 mW
leakage, so sign-off's internal, switching and leakage figures (55.24, 3.10
and 1.40 mW) hold the standard cells and the views, and its macro figure of
94.88 mW holds the views and the stated 42 mW. Of the standard cells'
6.86 mW the clock tree and clock gates draw 2.38 mW, the flops 2.25 mW and
the logic 2.22 mW.

Power grid
----------

* Rails on M1 and M2 follow the standard-cell rows.
* Straps run on M5 to M9, in each layer's preferred direction.
* The block's ``VDD`` and ``VSS`` pins are the M9 straps.
* Each macro joins the grid through M5 straps that cross its M4 supply
  stripes. Over the cost banks, which are 8.36 um wide, the M5 pitch must
  land at least one ``VDD`` and one ``VSS`` strap on every bank.

Signal routing shares M5 to M7 with the straps. M8 and M9 hold only the grid.

Clock plan
----------

``core_clk`` enters at the south centre and feeds a single tree. The macros'
clock pins (both clocks of each bank, and the clock of each buffer) join the
register tree rather than a tree of their own, so banks and flops see the
same insertion delay and the bank budgets above hold. The port registers are
kept at the mean insertion delay, because the port budgets count from the
mean clock arrival.

Every register group with an enable has its clock gate, instantiated through
``pse_clock_gate``, which wraps the kit's integrated clock gate. The groups
are the operand and pipeline registers of each lane, the symbol table rows,
cost formation, the input stage, the traceback and the output. ``scan_en``
drives the test enable of every gate, so all gates are open while shifting.
Valid bits, counters and state machines run on the free-running clock. In
reset the gates of registers with a reset value open, so the synchronous
reset reaches them. The table row gates stay closed in reset and open only
for a table write, because the table has no reset and must keep its
contents.

``cfg_clk`` enters on the south edge and clocks only the cfg side of the
register port, which is placed next to the register pins.

Scan
----

The block has full scan with sixteen chains. Chains 0 to 14 hold the
``core_clk`` flops, and chain 15 holds the ``cfg_clk`` domain alone, so no
chain crosses between clocks. The flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. Until
then ``scan_out`` is tied low in the RTL.

Shift runs at 100 MHz on both clocks. ``scan_en`` selects shift and opens
every clock gate, and it gets a buffer tree of its own. ``scan_mode`` bypasses
the reset synchronisers, so the reset inputs act directly during test.

No functional flop has an asynchronous reset, because the kit's scan flop has
none. Logic uses the synchronised resets synchronously. The two synchroniser
flops of each ``pse_reset_sync`` are the only flops with an asynchronous
clear. They are not scan flops, stay off the chains, and are bypassed by
``scan_mode``.

Verification
------------

The specification and a reference model (``model/``) come before the RTL. The
self-checking testbench in ``tb/`` is written from the specification
independently of the RTL and checks every item against the model. Its runs
are selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - sustained traffic with lambda varied per superblock, measures
       ``superblock_cycles`` and gives the activity for power
   * - ``trees``
     - hand-built trees: all NONE, all split to 4x4, each partition winning
       at each size
   * - ``saturation``
     - sums at the clamp and ties among saturated sums
   * - ``masks``
     - enable masks, including masks that leave no eligible partition
   * - ``stalls``
     - gaps and back-pressure on both ports, two seeds
   * - ``registers``
     - table, mask and status access, held writes
   * - ``core_reset``
     - core reset alone in mid-traffic
   * - ``cfg_reset``
     - cfg reset alone in mid-traffic
   * - ``reset_edges``
     - an access on each port in the first cycle after each reset ends, and
       writes pending across a core reset
   * - ``framing``
     - stray record beats, early headers and shape errors
   * - ``review``
     - the failing cases of the design review: superblocks in flight with
       their own lambda and contexts, A/B eligibility and the A/B sums

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, clock-domain crossings, timing
in both modes at SS and FF with extracted parasitics, the port budgets, slew,
capacitance and fanout, placement, routing, the power grid, IR drop, DRC and
LVS. The project's own checks cover the rest.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - scan shift simulation
     - a pattern shifted through each of the sixteen chains of the final
       netlist arrives unchanged at ``scan_out``
   * - four-state reset simulation
     - no control output (``cand_ready``, ``dec_valid``, ``reg_ack``) is
       unknown after each reset
   * - latency
     - on the routed netlist, no node takes more than 11 cycles from its
       first read to the first read of its best cost, seen at the bank pins
   * - Vt mix
     - SLVT cells are at most 28% of all cells
   * - floorplan
     - utilisation, halos, pin sides, macro orientations, scan chains and
       routing layers match this plan

Each of these checks fails when it cannot run, and each is seen to fail once
on a wrong input before its result is used.

Release 1.1
-----------

Release 1.1 adds a read-only count of completed superblocks to STATUS bits
31:16, so that the host can follow the engine's progress and measure its
rate from the register port alone, without watching the decision port. The
count wraps at 65,536, which at one superblock every 342 cycles is about 21
ms of traffic, far longer than any polling interval.

The change is made as an ECO on the routed database of release 1.0, because
that layout is signed off and handed off, and a new run through placement
would change every path that the integration has timed. The 1.0 RTL,
testbench and scripts stay as released, and ``make`` still rebuilds the 1.0
database from them. The RTL, model and testbench changes are patches in
``eco/`` that ``make`` applies to a copy in the build folder. The patched RTL
is synthesised only as the reference netlist. A script compares it with the
1.0 netlist by register and port names and writes the new logic as commands
for the router, which adds it to the 1.0 database beside the unchanged base
cells.

The new logic is small: 16 counter flops and their adder on the core clock,
the upper 16 bits of the read data and of their two crossing registers on
the existing gated clocks of the register port, and the read multiplexer
for those bits. The new cells are placed in free sites next to the register
port, with every base cell fixed. New flops join the scan chain of their
clock domain that ends nearest to them. Only new and changed nets are
routed, and timing is repaired by sizing or buffering new cells only.

The ECO has its own sign-off configuration, ``signoff/pse-status.toml``,
with the same limits as release 1.0. Its frozen table holds ports, pins, pin
order, outline and placement to the 1.0 database. Logic and clock tree are
not held, because the function changes and the tree gains new sinks. At
most 440 cells may be added apart from filler, which is 1% of the 44,252
cells that synthesis gave for release 1.0.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers and balances the clock of
the 1.1 change again, with the function of 1.1 unchanged. The block is
placed eight times on one die, so a late fix must be possible in metal and
vias alone. The release after 1.2 is planned as such a metal-only change,
and the base layers of 1.2 are the ones it must keep. Release 1.2 is one more
all-layer change, made on the 1.1 routed database before fill, as ``make``
rebuilds it. The RTL, testbench and design file are those of 1.1.

Spare cells
~~~~~~~~~~~

The spares stand in groups of one mix, chosen so that one group can build a
counter bit, a compare bit or a register bit:

.. list-table::
   :header-rows: 1
   :widths: 30 40 10

   * - Kind
     - Cell
     - Count
   * - scan flop
     - SDFHx1_ASAP7_75t_L, the design's own flop
     - 2
   * - clock gate
     - ICGx3_ASAP7_75t_L, the design's most common gate
     - 1
   * - two-input NAND and NOR
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 2 each
   * - AOI22, OAI22, XOR2
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R, XOR2x1_ASAP7_75t_R
     - 1 each
   * - inverter and buffer
     - INVx4_ASAP7_75t_R, BUFx4_ASAP7_75t_R
     - 2 each
   * - tie-high and tie-low
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each

A group holds 16 cells. Every input of every spare, the flops' clock, data,
scan enable and scan input and the gate's clock and enables included, is
tied low by the group's own tie-low cell, so no spare toggles or draws
switching power, and every output is left open. The tie-high cell's output
is open too and serves the later change. No spare flop is on a scan chain
or on the clock tree. Names carry the prefix ``spare_``, the group number
and the kind (``spare_g07_nand2_1``), and the tie-low net of a group is
``spare_gNN_lo``.

The groups are spread so that every standard-cell site of the core lies
within 25 um (Manhattan) of a group's centre, where the centre is the middle
of the bounding box of the group's cells. Group centres start on a diamond
lattice of 22 um pitch, which covers every point within 22 um and leaves
3 um for legalisation. A lattice point that falls on a macro or its halo
moves to the nearest row, gaps are then closed by further groups, and
groups that others cover are dropped. This gives 41 groups, 656 cells,
within the bounds of 443 (1% of the 44,252 cells that synthesis gave the
base) and 850. The cells are legalised into free sites, never in a macro
halo, with every other cell held, and are then fixed.

Use in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell in place and changes only wires and
vias (M1 to M7 and their vias). A spare is brought into use by cutting its
inputs from the group's tie-low net and wiring them to live nets, and its
output to its loads. Tied inputs that the new function needs at a constant
stay on ``spare_gNN_lo``, or move to the group's tie-high output. A spare
flop gets its clock from the nearest leaf net of its domain, wired in metal
to the flop's clock pin. It joins scan by breaking the link between two
flops of the nearest chain of its domain: the scan input of the later flop
moves to the spare's output, and the spare's scan input to the earlier
flop's output, with the spare's scan enable on that chain's enable net. A
spare clock gate takes the clock of its leaf in the same way. The names of
the spares stay as they are, so the project's checks tell a spare that is in
use from an unused one by its connections: the scan chain script passes
over a scan flop on no chain only when its clock, scan enable and scan input
sit on tie nets and its output drives nothing, and the equivalence proof
leaves out only cells whose inputs all sit on tie nets and whose outputs
drive nothing.

Clock repair
~~~~~~~~~~~~

The 1.1 change hung its 16 new read data flops (``core_rdata[31:16]``) on a
new buffer under the 1.0 read data clock gate, where they arrived about
30 ps after the gate's other flops. That raised ``core_clk`` skew at the
flops from 27.2 to 49.5 ps at SS and the latest insertion of the block's
Liberty view by 23.2 ps. It also put 10 of the 16 count flops on the leaf of
the core reset stage and 6 on a neighbouring leaf, which moved the reset
stage's clock, and it tapped the core reset for the count at the output of
the stage's first inverter, whose only other load leads to ``cand_ready``.
Of the 24.7 ps by which ``cand_ready`` left later at SS, about 8 ps came
from the clock of its flop and about 17 ps from the reset net, its new load
and its changed wires.

A buffer under the gate cannot bring the read data flops back: it adds more
than the 10 ps that a 30 ps skew leaves. The read data flops of each domain
therefore get their own clone of the 1.0 gate, on the gate's clock net and
its enable and test enable nets. The ``cfg_clk`` gate has a leaf buffer of
its own, which is copied too, so that the clone sees the same clock slew and
the shared net gains one buffer input. The count flops move to two copies of
their leaf buffers, hung on a neighbouring branch whose flops launch or
capture no port, so that no port arc moves with the added load. Each clone
takes the size at which its flops arrive closest to the released flops of
the cell it copies. The count's reset tap moves to a later inverter of the
same polarity whose fanout reaches no port, and the two reset nets on the
``cand_ready`` path that the 1.1 route had moved are routed again. Each tap
that the 1.1 repair had sized up on a released cell's output gets a small
buffer ahead of it, so that the released net carries a small input again
(four buffers); the tap on the ``dec_ready`` port stays as 1.1 left it,
since a buffer there moved the port's setup arcs by 9 to 12 ps.
The repair cells carry the prefix ``clkfix_``, and no 1.0 cell is moved,
resized or removed. Only ``eco_clkbuf_0``, the buffer that 1.1 put under
the read data gate, is removed.

Release 1.2 has its own sign-off configuration, ``signoff/pse-spares.toml``,
with the same limits and the 1.1 design file. Its frozen table holds ports,
pins, pin order, outline, placement and logic to the 1.1 database before
fill, since spares change no function and clones and buffers are allowed
by the logic key. The clock tree is not held, because the 1.1 flops move to
the clones. At most 900 cells may be added apart from filler, and only
``eco_clkbuf_0`` may be removed.

Release 1.3
-----------

Release 1.3 adds the sticky decision-stall bit at STATUS bit 5
(``interface.rst``). It is made in metal and vias alone on the 1.2 spare
cells, so every cell of release 1.2, filler included, keeps its master and
place. The change starts from the 1.2 final routed database with its fill,
as ``make`` rebuilds it, after the rebuilt 1.2 DEF and netlist have been
checked against the checksums of release run 013 (``eco/release-1.2.sha256``).
The RTL, model and bench changes are patches in ``eco/stall/``, applied
after the 1.1 patches, with the design file ``eco/stall/design.json``.

Function in gates
~~~~~~~~~~~~~~~~~

The register stores the bit, and its inverting output is
``stall_sticky_n``:

.. code-block:: none

   stall_next = ~((dec_ready | ~dec_valid) & (stall_sticky_n | eco_net_013742))

``dec_valid`` already carries the core reset (``out_valid & rst_n``), and
``eco_net_013742`` is the count's net of clear or reset, whose reset comes
from ``net1493``, the inverter that the 1.2 repair chose for the count and
whose fanout reaches no port. A stall in the cycle of a CLEAR therefore sets
the bit, and the core reset clears it, exactly as the RTL's synchronous reset
does. ``dec_ready`` enters the OAI22 without inversion, since its path to the
register is as long as the count's, which sets the port's setup arc; the
inversion falls on ``dec_valid``, whose source is a register.

Read data bit 5 is the inverse of the OA211 ``_084747_``, whose input C
carries the rate table's path with no slack to spare at SS. The bit enters
at input B, which had 178 ps of slack in 1.2: B becomes
``B & ~(is_status & stall_sticky)``, where ``eco_tap_net13144`` is the
STATUS decode. The register's D input and the read data register are not
touched.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Spare
     - Function
     - Pins
   * - spare_g19_buf_1, spare_g08_buf_1
     - repeaters
     - ``port_net7278`` (``dec_valid`` ahead of its port buffer) to
       ``stall_valid_2``
   * - spare_g19_buf_0, spare_g08_buf_0
     - repeaters
     - ``eco_tap_net13150`` (the 1.1 tap buffer on ``dec_ready``) to
       ``stall_ready_2``
   * - spare_g06_inv_0
     - ``dec_valid`` inverted
     - ``stall_valid_2`` to ``stall_valid_n``
   * - spare_g06_oai22_0
     - next state
     - ``stall_ready_2``, ``stall_valid_n``, ``stall_sticky_n``,
       ``eco_net_013742`` to ``stall_next``
   * - spare_g06_sdf_0
     - the register
     - CLK ``clkfix_clk_3``, D ``stall_next``, SE ``net494``, SI
       ``eco_net13161``, QN ``stall_sticky_n``
   * - spare_g02_inv_0
     - the bit
     - ``stall_sticky_n`` to ``stall_sticky``
   * - spare_g02_nand2_0
     - STATUS read of the bit, inverted
     - ``eco_tap_net13144``, ``stall_sticky`` to ``stall_read_n``
   * - spare_g02_nand2_1, spare_g02_inv_1
     - the new B input of ``_084747_``
     - ``_030968_``, ``stall_read_n`` to ``rdata5_term``

No input moves to a tie-high output. Sign-off counts an added cell only when
one of its pins is connected, which is why it counted 624 added cells in 1.2
where the project counts 665: the 41 tie-high cells have no connection at
all. A tie-high wired into use would count as added, against the goal of 0.
Every input of the used spares is used, so no tie-low cell drives a used
spare. The change file ``eco/stall/change.txt`` names each pin with the net
it leaves and the net it joins; ``scripts/stall_change.py`` checks it against
the 1.2 netlist and writes the database commands.

Clock, scan and reset
~~~~~~~~~~~~~~~~~~~~~

The register is on ``clkfix_clk_3``, the leaf copy of 1.2 that clocks six
count flops. Its flops arrive at 244.2 ps at SS, inside the spread of the
flops (219.1 to 246.5 ps), and the leaf and branch of the core reset stage
(``clknet_leaf_51_core_clk``, ``clknet_leaf_25_core_clk``) are not used. No
ungated leaf within reach of the register port has flops that launch or
capture no port at all: the count flops capture ``dec_ready`` through the
count, as the new register itself must, and the other leaves there serve the
candidate port or the reset stage. The placement estimate of the apply stage
puts the leaf 2.7 ps later and the new register 1.2 ps after the latest flop
of the estimate, with the skew at 26.9 ps.

The register joins scan chain 2 between ``done_count[8]`` and
``done_count[15]``, both on its own leaf: its scan input takes
``eco_net13161``, the buffered output of ``done_count[8]``, its output drives
the scan input of ``done_count[15]``, and its scan enable is that flop's
``net494``. Chain 2 grows from 584 to 585 flops. Since the scan flop's output
inverts, the chain's ``scan_out[2]`` turns from true to inverted against
``scan_in[2]``.

Wires and masks
~~~~~~~~~~~~~~~

The router of the 1.1 and 1.2 stages destroys and routes again the whole
wire of every net it touches, so the change is routed differently. The
branches to the pins that nets lose are cut from the 1.2 wires
(``scripts/stall_wires.py prune``). A scratch session reads that DEF, holds
every net that the change file does not name as special wiring, and routes
the named nets on M2 to M4 with the cut layer V4 blocked, except at the
released nets' own vias. Released nets keep their pins and wires, so the
router adds only the branches to their new pins, and a copy of a released
wire that the router moved to make way is left out. The new wires are
spliced into the 1.2 DEF (``scripts/stall_wires.py splice``), and the layout
is checked for opens by metal alone and for the router's rules before it is
read as the final database.

The change touches 23 nets, the number that the change file names. Its new
wires lie on M1 to M4 and V1 to V3. The M1 shapes that it adds lie inside
existing M1, so the merged M1 mask is unchanged, and the masks made again
are V1, M2, V2, M3, V3 and M4.

Release 1.3 has its own sign-off configuration, ``signoff/pse-stall.toml``,
with the same limits. Its frozen table holds ports, pins, pin order,
outline, placement and the base layers to the 1.2 final DEF with fill, and
every layer from V4 up, with V0. The goals allow no cell added, removed,
moved or resized.

Release 2.0
-----------

Release 2.0 lays out the 1.3 function again for ``core_clk`` at 842 ps, the
1.1875 GHz grade, in the released outline and with the released pins, so that
it takes the same place on the die. Every other target stands: setup at SS
with the 5% derate and 28 ps of setup uncertainty, hold at SS and FF with
8 ps, ``cfg_clk`` at 4 ns, at most 28% SLVT cells, at most 3% static IR drop
per rail, signals on M1 to M7 and at most 384 cycles per superblock. The port
budgets stay in time, because the neighbours' delays and the wire across the
core do not shrink with the clock. The sources are the 1.3 copy with the
patches of ``eco/fast/`` applied last (none so far), with the design file
``eco/fast/design.json``. ``constraints/pse_fast_func.sdc`` sets the period
and reads the base grade's constraints. ``make fast-src fast-synth fast-place
fast-final fast-views`` runs the 1.0 stages on them into a build folder of
their own, with the spare groups placed after detailed placement, and the
grade has its own sign-off configuration, ``signoff/pse-fast.toml``.

With the terms of Port budgets and Macros, the shorter period leaves these
times inside the block:

.. list-table::
   :header-rows: 1

   * - Path
     - Left at 941 ps
     - Left at 842 ps
   * - ``cand_valid``, ``cand_header``, ``cand_data`` to the first register
     - 458 ps
     - 359 ps
   * - ``cand_ready``
     - 453 ps
     - 354 ps
   * - ``dec_ready`` to the first register
     - 363 ps
     - 264 ps
   * - ``dec_valid``, ``dec_data``
     - 358 ps
     - 259 ps
   * - register port, both directions
     - 2.09 ns
     - 2.09 ns
   * - bank read to the lanes' operand registers
     - 633 ps
     - 534 ps
   * - write register to the bank pins
     - 773 ps
     - 674 ps

Path groups
~~~~~~~~~~~

``make path-groups`` times a routed layout at SS in one session
(``scripts/path_groups.tcl``). It reads the SS libraries and the macros'
typical views as the flow's stages do, and takes the database, the SPEF, the
constraints and the report file from ``PATH_GROUPS_DB``,
``PATH_GROUPS_SPEF``, ``PATH_GROUPS_SDC`` and ``PATH_GROUPS_REPORT``. The
worst path of every timed end is grouped by the register bus that launches it
and the bus that captures it, so a group is one pipeline step of a unit or
one crossing between units. For the worst path of each of the 30 worst groups
the session then measures three changes on that path alone, undoing each:
every cell in SLVT, each cell one drive up where the path gains (from the
cells the flow may use), and both. It also gives the worst slack of the paths
that the capturing register launches (room after) and of those that the
launching register captures (room before), which bounds what a later or
earlier clock at one of them could give, for setup only.
``scripts/path_groups.py`` writes the tables, and
``scripts/path_crossings.txt`` names the crossings of the budget table below.

In the tables, Start is the clock to output of the launching register or
macro, or for an input port its arrival with the external delay. Cell delay
and net delay split the rest of the path, and the wire share of load gives
the wire capacitance over the total on the nets that the path drives, since a
wire also slows the cell that drives it. Depth counts the path's cells, with
its buffers and inverters in brackets, and L/SL/R counts them by threshold,
the launching and capturing registers left out. Launch clock and capture
clock are the late and early arrivals at the two clock pins.

Release 1.3 at 842 ps
~~~~~~~~~~~~~~~~~~~~~

The 1.3 layout, timed with its views' SPEF and ``constraints/pse_func.sdc`` at
941 ps, has 18,779 timed ends in 1,094 groups (run 016). Its worst slack is
+23.7 ps (lane 1 ``rate[2]`` to ``symbol[18]``), 7.4 ps below the +31.1 ps of
the release sign-off of 1.3 (run 015), whose worst path (lane 1
``descriptor_lambda[0]`` to ``symbol[142]``) the session gives at +29.9 ps.
With sign-off's own SS parasitics of that run, the session gives +31.1 ps at
sign-off's end. The gap therefore lies in the extraction of the views' SPEF,
and the session's slacks are about 7 ps pessimistic against sign-off.

The 30 worst groups of the 1.3 layout (run 016):

.. csv-table::
   :header-rows: 1

   "", "Launch", "Capture", "Ends", "Slack (ps)", "Depth (buffers)", "Start (ps)", "Cell delay (ps)", "Net delay (ps)", "Launch clock (ps)", "Capture clock (ps)", "L/SL/R"
   "1", "lane 1 ``rate``", "lane 1 ``symbol``", "113", "23.7", "21 (6)", "78.5", "771.2", "4.8", "249.7", "212.8", "10/8/3"
   "2", "lane 1 ``child_rate``", "lane 1 ``child_none_cost``", "53", "27.7", "19 (2)", "79.2", "777.4", "3.7", "245.6", "215.9", "14/5/0"
   "3", "lane 1 ``descriptor_lambda``", "lane 1 ``symbol``", "85", "29.9", "25 (5)", "64.9", "771.8", "4.2", "254.6", "215.6", "15/8/2"
   "4", "lane 0 ``child_rate``", "lane 0 ``child_none_cost``", "60", "34.7", "20 (4)", "57.8", "770.0", "4.6", "247.5", "215.7", "6/14/0"
   "5", "lane 0 ``rate``", "lane 0 ``symbol``", "139", "36.7", "20 (2)", "79.9", "751.5", "4.3", "244.4", "213.1", "9/11/0"
   "6", "lane 0 ``descriptor_lambda``", "lane 0 ``symbol``", "62", "38.0", "19 (5)", "62.1", "754.0", "9.5", "253.3", "213.5", "9/10/0"
   "7", "lane 1 ``child_none_cost``", "lane 1 ``term``", "61", "38.0", "24 (3)", "73.6", "763.9", "4.7", "250.8", "219.3", "13/11/0"
   "8", "input stage ``header``", "cost formation ``scaled_rate``", "78", "41.5", "22 (2)", "95.0", "724.0", "3.5", "248.0", "208.2", "6/10/6"
   "9", "lane 0 ``descriptor_lambda``", "lane 0 ``child_none_cost``", "19", "43.2", "23 (6)", "64.4", "730.0", "18.0", "254.3", "215.3", "8/12/3"
   "10", "input stage ``records``", "cost formation ``scaled_rate``", "30", "46.3", "23 (2)", "112.7", "701.3", "4.4", "247.2", "209.4", "10/11/2"
   "11", "lane 0 ``record_front``", "lane 0 ``sum``", "131", "46.6", "20 (2)", "87.6", "711.8", "8.1", "259.6", "215.8", "5/15/0"
   "12", "lane 0 ``square_last``", "lane 0 ``sum``", "39", "47.5", "22 (2)", "88.1", "724.7", "6.9", "249.4", "215.5", "7/15/0"
   "13", "lane 1 ``descriptor_lambda``", "lane 1 ``child_none_cost``", "36", "47.8", "26 (7)", "64.4", "738.3", "10.0", "254.6", "214.1", "9/17/0"
   "14", "lane 1 ``term``", "lane 1 ``sum``", "108", "48.5", "20 (3)", "71.0", "721.4", "16.3", "258.5", "211.0", "5/15/0"
   "15", "lane 0 ``late_record``", "lane 0 ``sum``", "35", "51.1", "25 (4)", "74.9", "717.4", "6.4", "262.0", "216.0", "12/13/0"
   "16", "lane 1 ``symbol``", "lane 1 ``term``", "29", "51.2", "24 (3)", "89.1", "737.5", "3.6", "250.3", "219.6", "14/10/0"
   "17", "lane 1 ``late_record``", "lane 1 ``sum``", "72", "52.8", "21 (3)", "75.8", "711.6", "9.4", "267.0", "211.2", "7/13/1"
   "18", "lane 1 ``pair_cost``", "lane 1 ``group_part``", "5", "56.7", "23 (4)", "71.3", "734.6", "6.8", "253.7", "217.3", "4/15/4"
   "19", "``dec_ready``", "output ``out_valid``", "1", "57.3", "10 (7)", "725.6", "324.0", "3.0", "-", "215.2", "0/3/7"
   "20", "lane 0 ``child_none_cost``", "lane 0 ``term``", "37", "60.9", "22 (2)", "92.3", "714.1", "4.7", "248.8", "215.6", "10/12/0"
   "21", "lane 1 ``symbol``", "lane 1 ``sum``", "86", "62.1", "20 (2)", "94.5", "682.7", "7.4", "257.0", "210.8", "5/15/0"
   "22", "lane 1 ``square_front``", "lane 1 ``sum``", "45", "68.3", "18 (3)", "105.7", "685.3", "2.7", "260.5", "210.6", "6/7/5"
   "23", "lane 0 ``symbol``", "lane 0 ``sum``", "131", "69.7", "23 (5)", "99.9", "691.3", "6.8", "257.8", "214.3", "6/17/0"
   "24", "lane 1 ``pair_cost``", "lane 1 ``group_cost``", "109", "72.9", "22 (4)", "71.3", "725.9", "6.3", "253.7", "217.1", "3/16/3"
   "25", "``dec_ready``", "output ``credits``", "3", "74.1", "9 (3)", "725.9", "295.4", "14.3", "-", "219.5", "4/5/0"
   "26", "register port ``copy``", "register port ``core_rdata``", "18", "74.8", "13 (3)", "97.3", "656.0", "35.6", "258.9", "218.3", "1/7/5"
   "27", "``dec_ready``", "register port ``done_count``", "15", "75.8", "13 (6)", "725.6", "288.7", "21.7", "-", "224.5", "0/13/0"
   "28", "lane 0 ``term``", "lane 0 ``sum``", "19", "76.5", "17 (3)", "67.4", "712.8", "9.4", "253.2", "215.4", "4/13/0"
   "29", "traceback ``walking``", "traceback ``read_node``", "7", "85.1", "18 (5)", "70.1", "714.8", "13.4", "250.0", "219.7", "6/10/2"
   "30", "lane 1 ``sum``", "lane 1 ``pair_cost``", "198", "85.4", "22 (4)", "78.8", "691.0", "21.6", "250.3", "215.5", "2/18/2"

At 842 ps every ``core_clk`` path of the 1.3 layout loses exactly 99 ps,
since the derates act on delays and not on the period, and the rooms shrink by
as much. A group is closed by Vt and sizing when the gain of both on its worst
path covers its shortfall, by Vt, sizing and clock when the room at one of its
registers covers the rest, and needs the RTL otherwise. The gains in ps
(run 016):

.. csv-table::
   :header-rows: 1

   "", "SLVT (ps)", "Sizing (ps)", "Both (ps)", "Wire share of load", "Room after (ps)", "Room before (ps)", "Slack at 842 ps", "Closed by"
   "1", "137.3", "29.6", "171.2", "14 %", "461.1", "174.8", "-75.3", "Vt and sizing"
   "2", "113.3", "26.5", "136.5", "15 %", "370.9", "305.8", "-71.3", "Vt and sizing"
   "3", "116.8", "11.8", "128.8", "31 %", "327.8", "413.8", "-69.1", "Vt and sizing"
   "4", "59.5", "8.4", "69.3", "13 %", "476.5", "315.5", "-64.3", "Vt and sizing"
   "5", "92.3", "16.8", "110.5", "14 %", "278.0", "217.8", "-62.3", "Vt and sizing"
   "6", "80.4", "0.0", "80.4", "28 %", "375.9", "354.5", "-61.0", "Vt and sizing"
   "7", "79.3", "11.0", "92.5", "16 %", "128.2", "298.8", "-61.0", "Vt and sizing"
   "8", "146.5", "26.7", "161.2", "21 %", "281.7", "295.6", "-57.5", "Vt and sizing"
   "9", "114.4", "24.1", "140.4", "34 %", "308.0", "328.7", "-55.8", "Vt and sizing"
   "10", "91.7", "26.1", "117.7", "19 %", "369.3", "319.4", "-52.7", "Vt and sizing"
   "11", "45.2", "3.4", "49.3", "21 %", "518.6", "263.5", "-52.4", "Vt, sizing and clock"
   "12", "51.2", "6.5", "61.4", "20 %", "493.1", "289.8", "-51.5", "Vt and sizing"
   "13", "58.8", "21.7", "83.6", "27 %", "483.3", "413.8", "-51.2", "Vt and sizing"
   "14", "44.2", "21.2", "64.1", "38 %", "495.0", "544.7", "-50.5", "Vt and sizing"
   "15", "67.3", "17.9", "87.2", "21 %", "521.8", "330.5", "-47.9", "Vt and sizing"
   "16", "81.0", "7.9", "92.6", "11 %", "101.5", "274.8", "-47.8", "Vt and sizing"
   "17", "78.4", "3.6", "83.1", "27 %", "539.5", "326.9", "-46.2", "Vt and sizing"
   "18", "70.1", "25.2", "88.9", "33 %", "735.7", "116.9", "-42.3", "Vt and sizing"
   "19", "91.6", "38.8", "109.3", "47 %", "239.8", "-", "-41.7", "Vt and sizing"
   "20", "60.8", "4.2", "67.0", "14 %", "100.4", "282.3", "-38.1", "Vt and sizing"
   "21", "42.2", "6.7", "48.9", "27 %", "464.1", "67.8", "-36.9", "Vt and sizing"
   "22", "159.5", "3.0", "164.0", "13 %", "271.7", "327.3", "-30.7", "Vt and sizing"
   "23", "43.0", "1.8", "48.4", "21 %", "548.5", "263.7", "-29.3", "Vt and sizing"
   "24", "64.9", "43.8", "98.3", "35 %", "399.5", "116.9", "-26.1", "Vt and sizing"
   "25", "30.8", "6.7", "37.0", "62 %", "488.4", "-", "-24.9", "Vt and sizing"
   "26", "154.9", "82.8", "209.4", "62 %", "827.6", "822.8", "-24.2", "Vt and sizing"
   "27", "0.0", "22.5", "22.5", "60 %", "539.5", "-", "-23.2", "Vt, sizing and clock"
   "28", "61.0", "10.8", "71.9", "37 %", "495.0", "331.6", "-22.5", "Vt and sizing"
   "29", "89.4", "81.9", "166.7", "30 %", "91.1", "315.5", "-13.9", "Vt and sizing"
   "30", "42.5", "9.7", "47.4", "42 %", "680.0", "566.8", "-13.6", "Vt and sizing"

The 1.3 layout would miss 842 ps at 588 ends: 514 inside the two lanes, 57
from the input stage into cost formation, 4 inside cost formation, 7 behind
``dec_ready``, 5 in the register port and 1 in the traceback. Of the 30 worst
groups, 23 lie inside the lanes: the symbol costs (rate times lambda), the A/B
terms, the ten sums and the first two stages of the compare. Their paths are
deep (17 to 26 cells) and short in wire (11 to 42% of the load), so placement
has little to give, while SLVT on the worst path alone gains up to 160 ps
where the path still holds LVT and RVT cells. Sizing gains less (14 ps at the
median), because the paths were sized at 941 ps and a larger cell slows the
stage ahead. The worst path of every group closes at 842 ps on Vt and sizing,
two of them (lane 0 ``record_front`` to ``sum``, and ``dec_ready`` to the
STATUS count) with a few ps of clock skew besides, and none needs a change of
the RTL. Every end of a group within its shortfall needs the same, so the
count of ends gives the scale of the work.

Area
~~~~

The floorplan check holds the synthesised cell area, with 12% for scan, to
48% +- 1% of the core area that the macros and their halos leave
(``utilisation`` 0.48 and ``scan_allowance`` 0.12 in ``flow/settings.tcl``).
In the released outline that area is fixed, and with it the largest
synthesised area that the check passes:

::

   A_free  = 175.716 x 146.070 - 10,273.9 = 15,392.9 um2
   A_synth <= 0.49 x 15,392.9 / 1.12 = 6,734.4 um2

This is 139.6 um2 (2.1%) more than the 6,594.8 um2 of release 1.0, which sat
at 47.98%. The 41 spare groups add 656 cells of 94.4 um2 (2.30 um2 a group,
by the cell LEFs), 0.6% of the free area. They are placed after detailed
placement and are not in the synthesised netlist, so neither the outline nor
the check counts them.

.. list-table::
   :header-rows: 1

   * - Trial at 842 ps
     - Cells
     - Cell area (um2)
     - Utilisation
     - Placed setup, SS
     - SLVT at placement
   * - T1, balanced mapping
     - 45,801
     - 6,771.7
     - 49.27%, 37.3 um2 over the limit
     - -13.1 ps
     - 14.5%
   * - T2, area first (``SYNTH_GOAL=area``)
     - 45,247
     - 6,712.7
     - 48.84%, 21.7 um2 under it
     - +15.9 ps
     - 13.7%

T1 would fail the floorplan check, so the grade synthesises for area first
(``FAST_SYNTH_GOAL``). Through the flow, T2 ends at +19.1 ps of setup at SS,
+24.5 ps of hold at SS and +2.3 ps at FF in the flow's timing, with 9,537 SLVT
cells of 55,967, 17.0% (run 016). The 2.0 layout (T4 of run 016) is the T2
netlist placed again with the pins of the released abstract and with the
port buffers held from the repair. It placed at -8.0 ps on two read-address
ends of bank 4, which
the clock tree and the repair stages recovered, and ends at +17.4 ps of setup
at SS, +21.9 ps of hold at SS and +5.5 ps at FF in the flow's timing, with
9,038 SLVT cells of 54,751 (16.5%).

Timing of the 2.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~

The current 2.0 layout, timed with its views' SPEF and
``constraints/pse_fast_func.sdc``, has 18,777 timed ends in 1,059 groups and a
worst slack of +17.4 ps (lane 1 ``rate[50]`` to ``symbol[94]``). Its sign-off
run gives +29.0 ps of setup at SS (lane 0 ``rate[27]`` to ``symbol[51]``),
+21.1 ps of hold at SS and +4.3 ps at FF. With sign-off's SS parasitics the
session gives +28.9 ps at sign-off's worst end and +25.3 ps at its own, where
sign-off gives +30.2 ps. That path's clock passes a clock gate, and sign-off's
copies of the kit's sequential libraries drop the state conditions of the
gates' clock arcs. At that end the session is therefore 12.8 ps below
sign-off, 7.9 ps of it from the extraction and 4.9 ps from the libraries. The
ten worst groups (run 016):

.. csv-table::
   :header-rows: 1

   "", "Launch", "Capture", "Ends", "Slack (ps)", "Depth (buffers)", "Start (ps)", "Cell delay (ps)", "Net delay (ps)", "Launch clock (ps)", "Capture clock (ps)", "L/SL/R"
   "1", "lane 1 ``rate``", "lane 1 ``symbol``", "155", "17.4", "18 (2)", "72.1", "666.5", "8.9", "227.4", "193.0", "7/11/0"
   "2", "lane 0 ``rate``", "lane 0 ``symbol``", "150", "21.0", "20 (1)", "83.3", "667.9", "4.1", "227.3", "197.1", "6/14/0"
   "3", "lane 1 ``child_rate``", "lane 1 ``child_none_cost``", "62", "27.3", "20 (3)", "62.9", "670.4", "4.9", "227.7", "194.1", "11/9/0"
   "4", "lane 1 ``square_last``", "lane 1 ``sum``", "96", "29.5", "20 (2)", "79.8", "668.0", "4.4", "233.3", "200.4", "2/18/0"
   "5", "lane 0 ``descriptor_lambda``", "lane 0 ``symbol``", "59", "30.2", "17 (5)", "54.8", "676.5", "3.4", "231.2", "195.3", "5/11/1"
   "6", "lane 0 ``square_front``", "lane 0 ``sum``", "84", "30.3", "22 (0)", "80.8", "651.0", "6.1", "236.7", "197.8", "2/20/0"
   "7", "input stage ``records``", "cost formation ``scaled_rate``", "49", "31.8", "18 (4)", "120.1", "622.3", "6.3", "229.8", "195.8", "2/16/0"
   "8", "lane 1 ``descriptor_lambda``", "lane 1 ``symbol``", "48", "33.5", "18 (3)", "69.8", "650.6", "7.6", "230.6", "193.6", "8/4/6"
   "9", "``dec_ready``", "output ``clock gate``", "1", "34.8", "5 (4)", "703.4", "123.3", "3.6", "-", "138.9", "2/2/1"
   "10", "input stage ``header``", "cost formation ``scaled_rate``", "62", "35.4", "21 (5)", "70.1", "663.4", "5.1", "229.5", "194.6", "2/19/0"

.. csv-table::
   :header-rows: 1

   "", "SLVT (ps)", "Sizing (ps)", "Both (ps)", "Wire share of load", "Room after (ps)", "Room before (ps)"
   "1", "71.9", "11.2", "85.1", "17 %", "365.9", "184.9"
   "2", "47.6", "49.0", "96.2", "14 %", "125.4", "185.7"
   "3", "79.3", "39.2", "116.1", "14 %", "270.5", "130.2"
   "4", "31.2", "3.9", "35.1", "19 %", "383.4", "211.0"
   "5", "65.7", "35.9", "105.5", "23 %", "183.5", "264.1"
   "6", "14.2", "3.0", "16.3", "19 %", "461.0", "247.7"
   "7", "19.7", "36.4", "56.9", "19 %", "222.0", "195.5"
   "8", "152.4", "19.4", "169.1", "34 %", "275.8", "247.9"
   "9", "12.3", "8.9", "20.6", "54 %", "-", "-"
   "10", "12.4", "14.8", "27.0", "20 %", "341.0", "215.1"

The lanes' arithmetic still holds the worst groups, now with 4 to 20 of the
cells of each worst path in SLVT, and the decision input is the worst port.
The worst path of each of the 30 worst groups could still gain 2.1 to 171 ps
from Vt and sizing, the least where the path is SLVT throughout already (lane
1 ``square_front`` to ``sum``).

Budgets across units and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of each crossing in the current 2.0 layout at 842 ps
(run 016). Available is the time that the path's logic and wire may take,
that is their delay with the slack, and Left is the slack:

.. csv-table::
   :header-rows: 1

   "Crossing", "Launch", "Capture", "Start (ps)", "Logic and wire (ps)", "Depth", "Available (ps)", "Left (ps)", "Wire share of load"
   "read address to the banks", "``u_sched.read_phase[2]$_SDFF_PP0_/QN``", "``g_bank[4].u_bank.u_regfile/raddr_in[0]``", "89.6", "553.0", "11", "662.3", "109.3", "69 %"
   "bank read through the crossbar", "``g_bank[5].u_bank.u_regfile/rdata_out[0]``", "``g_lane[1].u_lane.record_front[116]$_DFF_P_/D``", "239.8", "368.3", "5", "521.6", "153.3", "86 %"
   "crossbar select into the lanes", "``u_cost_xbar.offset_q[1]$_DFF_P_/QN``", "``g_lane[1].u_lane.record_front[116]$_DFF_P_/D``", "98.6", "510.8", "7", "647.0", "136.2", "39 %"
   "symbol table rows into the lanes", "``u_sym_table.g_row[0].g_entry[0].entry[3]$_DFF_P_/QN``", "``g_lane[1].u_lane.child_rate[39]$_DFF_P_/D``", "108.8", "491.9", "7", "642.3", "150.4", "78 %"
   "symbol costs", "``g_lane[1].u_lane.rate[50]$_DFF_P_/QN``", "``g_lane[1].u_lane.symbol[94]$_DFF_P_/D``", "72.1", "675.4", "18", "692.8", "17.4", "17 %"
   "lane sums", "``g_lane[1].u_lane.square_last[0]$_DFF_P_/QN``", "``g_lane[1].u_lane.sum[119]$_DFF_P_/D``", "79.8", "672.4", "20", "701.9", "29.5", "19 %"
   "ten-way compare", "``g_lane[0].u_lane.sum[131]$_DFF_P_/QN``", "``g_lane[0].u_lane.pair_cost[70]$_DFF_P_/D``", "78.9", "633.4", "20", "696.7", "63.3", "30 %"
   "write-back to the banks", "``g_lane[0].u_lane.best_node[0]$_DFF_P_/QN``", "``g_bank[0].u_bank.u_regfile/waddr_in[1]``", "97.3", "578.4", "9", "644.8", "66.4", "44 %"
   "write-back to the decision store", "``g_lane[1].u_lane.best_node[0]$_DFF_P_/QN``", "``u_decision_store.part[660]$_DFFE_PP_/D``", "91.1", "586.8", "13", "676.4", "89.6", "31 %"
   "cost formation", "``u_cand_in.records[171]$_DFF_P_/QN``", "``u_cost_form.scaled_rate[42]$_DFF_P_/D``", "120.1", "628.6", "18", "660.4", "31.8", "19 %"
   "cost formation writes", "``u_cost_form.cost_valid$_SDFF_PP0_/QN``", "``g_bank[0].u_bank.u_regfile/waddr_in[1]``", "65.1", "598.0", "11", "685.3", "87.3", "41 %"
   "traceback reads of the decision store", "``u_decision_store.part[621]$_DFFE_PP_/QN``", "``u_traceback.read_node[4]$_SDFF_PP1_/D``", "87.7", "459.2", "14", "694.8", "235.6", "36 %"
   "traceback to the mode buffers", "``u_traceback.a_index[4]$_DFF_P_/QN``", "``g_mode[1].u_mode_buffer.u_ram/addr_in[2]``", "66.3", "281.8", "3", "666.6", "384.8", "79 %"
   "mode buffer 0 writes", "``u_cand_in.beat_valid$_SDFF_PP0_/QN``", "``g_mode[0].u_mode_buffer.u_ram/addr_in[0]``", "81.0", "421.4", "6", "660.7", "239.3", "47 %"
   "mode buffer 1 writes", "``u_cand_in.next_slot$_SDFFE_PP0P_/QN``", "``g_mode[1].u_mode_buffer.u_ram/addr_in[3]``", "58.9", "465.5", "6", "688.8", "223.3", "71 %"
   "mode buffer reads", "``g_mode[0].u_mode_buffer.u_ram/rd_out[166]``", "``u_dec_out.g_entry[3].stored[38]$_DFF_P_/D``", "239.8", "287.4", "3", "511.4", "224.0", "92 %"
   "traceback to the output", "``u_traceback.b_leaf$_DFF_P_/QN``", "``u_dec_out.g_entry[3].stored[38]$_DFF_P_/D``", "74.4", "497.0", "8", "661.8", "164.8", "64 %"
   "candidate inputs", "``cand_valid``", "``u_cand_in.next_slot$_SDFFE_PP0P_/D``", "608.2", "339.3", "8", "380.6", "41.3", "50 %"
   "candidate ready", "``u_core_reset.stage[1]$_DFF_P_/QN``", "``cand_ready``", "58.0", "230.7", "7", "372.7", "142.0", "54 %"
   "decision ready", "``dec_ready``", "``u_dec_out.u_out_gate.u_icg/ENA``", "703.4", "126.9", "5", "161.7", "34.8", "54 %"
   "decision outputs", "``u_core_reset.stage[1]$_DFF_P_/QN``", "``dec_valid``", "58.0", "189.2", "6", "277.7", "88.5", "69 %"
   "register port inputs", "``reg_wdata[6]``", "``u_reg_port.payload[6]$_DFF_P_/D``", "1883.6", "131.8", "4", "2137.9", "2006.1", "39 %"
   "register port outputs", "``u_cfg_reset.stage[1]$_DFF_P_/QN``", "``reg_ack``", "55.3", "135.0", "4", "2107.9", "1972.9", "11 %"

The bank read leaves 153.3 ps after 368.3 ps of rotation and wire, against the
534 ps that the derivation above gives from the macros' clock to output. The
write-back to the banks, from a lane's ``best_node`` to a write address, has
the least left of the macro paths (66.4 ps over 9 cells). Inside the lanes the
symbol costs (17.4 ps) and the sums (29.5 ps) hold the least, and cost
formation has 31.8 ps. Of the ports, ``dec_ready`` has the least, 34.8 ps, to
the enable of the output's clock gate, which is checked against the gate's own
clock. The register port keeps its ``cfg_clk`` budget.

Threshold voltage
~~~~~~~~~~~~~~~~~

The flow keeps every flop LVT. Synthesis reads the LVT libraries first and may
use no RVT or SLVT flop, and the scan swap takes the LVT ``SDFH``
(``dont_use`` in ``flow/settings.tcl``). The clock tree is built of LVT
buffers alone, and the port buffers are LVT too (``flow/cts.tcl``). The RTL
instantiates its clock gates as ``ICGx1_ASAP7_75t_R``, which the layout's
repair sizes and may move to SLVT. In the current 2.0 layout 181 of the 215
gates are SLVT, against 90 in 1.3. Hold buffers are RVT. SLVT is therefore
spent on logic and clock gates alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 and 1.3
     - T2
     - Current 2.0 layout
   * - synthesis
     - 8.7%
     - 12.6%
     - 12.6%
   * - placement
     - 9.6%
     - 13.7%
     - 16.1%
   * - final
     - 11.8% and 11.7%
     - 17.0%
     - 16.5%

The plan expects the grade to stay below 20%. The flops (8,462 with the
spares'), the tree's 385 buffers, the 485 port buffers, the 4,823 hold buffers
and the spares' RVT cells, 27% of all cells, take no SLVT, so the limit of 28%
would be reached only with 38% of the logic in SLVT, against 22% now. The
worst paths of the 30 worst groups hold 171 cells that are not SLVT, 0.3% of
all cells.

Macro places
~~~~~~~~~~~~

The macros keep their places. ``flow/macros.tcl`` is unchanged, and the ten
macros of the 2.0 layout stand where they stand in 1.3, with the same
orientations. The paths that would move them start or end at a macro pin: the
read addresses (109.3 ps left), the bank reads (153.3 ps), cost formation's
writes (87.3 ps), the write-back (66.4 ps), the mode-record writes (239.3 and
223.3 ps) and reads (224.0 ps), and the traceback's addresses (384.8 ps). Each
has at least 66 ps left at 842 ps, so no macro needs to move.

Pipeline stages
~~~~~~~~~~~~~~~

No change of the RTL has been needed so far. Trial T2 placed with +15.9 ps,
the current layout placed at -8.0 ps and ends at +17.4 ps after the clock tree
and repair, and the worst path of every 1.3 group closes at 842 ps on Vt and
sizing, two with clock skew besides. Should a group need more, one pipeline
stage may be added between the bank read and the write-back. The merge takes
10 of the 11 cycles that the specification allows (see Latency), so one stage
is all that fits, it changes the latency table, and the latency check must
then measure 11 at most. No stage may go inside the ten sums or the ten-way
compare, whose stages the table fixes.

Power
~~~~~

The grade's limits scale the macros' stated power by 1.1875 / 1.0625, to
10.1 mW per ``fakeram7_256x256`` and 3.4 mW per ``fakeregfile_128x64``,
47.4 mW in all (``signoff/pse-fast.limits.toml``). The sign-off run of the
current 2.0 layout gives 113.75 mW at TT over its workload run, and a static
drop of 2.27% (15.9 mV):

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT (mW)
   * - standard cells, internal
     - 4.08
   * - standard cells, switching
     - 3.22
   * - standard cells, leakage
     - 0.14
   * - cost banks' typical views (8)
     - 52.24
   * - mode-record buffers' typical views (2)
     - 6.69
   * - stated macro power added by sign-off
     - 47.40
   * - total
     - 113.75

Of the standard cells' 7.43 mW the clock tree and clock gates draw 2.65 mW,
the flops 2.45 mW and the logic 2.32 mW. Sign-off's macro figure is
106.33 mW. Against 1.3 the macros' views draw 11% more at the faster clock,
and the stated figures grow by the clock ratio.

Release 1.4
-----------

Release 1.4 is the 1.3 function with each of the 18 macro clock pins behind a
clock gate of its own, laid out again at 941 ps in the released outline and
with the released pins. Every target of the base grade stands, and the power
at TT over the workload run may be at most 80 mW, a fifth below 1.3
(``signoff/pse-power.limits.toml``). The sources are the 1.3 copy with the
patches of ``eco/power/`` applied last, with the design file
``eco/power/design.json``, and ``make power-src power-synth power-place
power-final power-views`` runs the 1.0 stages on them into a build folder of
their own, with the spare groups of 1.2 placed after detailed placement. The
release has its own sign-off configuration, ``signoff/pse-power.toml``. The
2.0 grade keeps its ungated macro clocks.

Power of 1.3 by part
~~~~~~~~~~~~~~~~~~~~

Of the 52.88 mW that the macros' typical views draw in 1.3 (Power and IR
drop), 51.46 mW is clock. Each ``fakeregfile_128x64`` view charges 1.345 pJ
on every rising and every falling edge of ``rclk`` and of ``wclk``, and each
``fakeram7_256x256`` view the same on ``clk``, whatever ``ren_in``,
``wen_in`` or ``ce_in`` hold. At 941 ps that is
2 x 1.345 pJ / 0.941 ns = 2.86 mW for every macro clock pin, and every pin
toggles in every cycle on the ungated register tree. An access itself costs
hundredths of a picojoule per pin.

.. list-table::
   :header-rows: 1

   * - Part (sign-off, run 015)
     - Power at TT (mW)
   * - standard cells
     - 6.86
   * - bank clock pins (16 x 2.86)
     - 45.74
   * - buffer clock pins (2 x 2.86)
     - 5.72
   * - macros' accesses and pin nets
     - 0.13
   * - macros' leakage (10 x 0.129)
     - 1.29
   * - stated macro power
     - 42.00
   * - total
     - 101.74

Access duty
~~~~~~~~~~~

A bank is read only in a cycle in which the scheduler sets its
``bank_ren``, and written only when cost formation or a lane write-back
selects it. A mode buffer is enabled only for a record write or a traceback
read. ``make gating-duty`` counts, on the 1.3 RTL, the cycles in which each
macro pin's enable is set at the ``core_clk`` edge, over all cycles from the
release of the core reset:

.. list-table::
   :header-rows: 1

   * - Run
     - Bank ``rclk``
     - Bank ``wclk``
     - Buffer ``clk``
     - No pin enabled
     - Macro clock power (mW)
   * - ``workload``
     - 10.5%
     - 11.5%
     - 23.2%
     - 68.1%
     - 6.36
   * - ``trees``
     - 22.3%
     - 24.5%
     - 27.8%
     - 52.4%
     - 12.27
   * - ``saturation``
     - 11.1%
     - 12.2%
     - 13.8%
     - 74.2%
     - 6.12
   * - ``masks``
     - 14.1%
     - 15.5%
     - 15.3%
     - 68.7%
     - 7.63
   * - ``stalls``, seeds 1 and 2
     - 6.1%, 6.2%
     - 6.7%, 6.9%
     - 8.7%, 8.9%
     - 75.5%, 74.7%
     - 3.42, 3.50
   * - ``review``
     - 8.0%
     - 8.8%
     - 9.2%
     - 83.8%
     - 4.35
   * - register and reset runs
     - 0.9% to 4.4%
     - 1.0% to 4.9%
     - 1.0% to 5.6%
     - 88.0% to 97.9%
     - 0.49 to 2.46

The duties are class means. In the workload run the banks differ by at most
0.2 points (``rclk`` 10.4% to 10.6%, ``wclk`` 11.4% to 11.7%), and both
buffers have 23.2%, since each slot's records are written once and read once.
The macro clock power is 2.86 mW times each pin's duty, summed over the 18
pins, against 51.46 mW ungated. Over the workload run 68.1% of the cycles
enable no macro pin at all. In them the block waits between superblocks, or
the lanes, the decision store and the output work from their registers alone.
Those cycles alone account for
18 x 2.86 mW x 68.1% = 35.0 mW of the 45.1 mW saved, and the cycles in which
some macros are accessed and others idle give the other 10.1 mW.

Gates
~~~~~

``eco/power/rtl.patch`` places one ``pse_clock_gate`` in each bank for each
port and one in each mode buffer. The read gate of a bank is enabled by the
bank's ``ren``, from the scheduler's read phase, the write gate by the
bank's ``write_en``, the OR of cost formation's write enable and the lane
write-back requests, and the buffer's gate by ``write_en | read_en``, the
same term as its ``ce_in``. Nothing else changes.

A clock gate passes the edge for which its enable was set ahead of the edge
at the gate, which lies upstream of the macro pin by the gate and the buffer
behind it. The timer therefore checks each enable against the gate's own
clock, which arrives about 35 ps before the pin at SS. The enables are
decoded in the cycle of the access from registers of the scheduler, cost
formation, the lanes, the input stage and the traceback, and they reach the
macros' own enable pins in that cycle too, so each gate's enable path is the
path to the enable pin, timed against the earlier edge. In
trial T2 of run 019 the enable paths keep at least 127.0 ps of setup slack at
SS (the read gate of bank 4) and 98.8 ps of hold slack at FF, against the
633 ps and 773 ps that the bank read and write paths are given above.

The block's clock gate module instantiates ``ICGx1_ASAP7_75t_R``. Into one
macro clock pin of 25 fF and its wire it gives about 385 ps of transition at
SS and 237 ps at TT, against sign-off's clock slew limit of 60 ps at TT, and
even ``ICGx8DC_ASAP7_75t_L`` gives 107 ps at SS (about 65 ps at TT). Every
gate therefore becomes ``ICGx1_ASAP7_75t_L`` and drives its pin through a
clock buffer of its own beside the pin. The tree stage takes, of
``BUFx6f``, ``BUFx8`` and ``BUFx12f``, the size that keeps the pin within
60 ps at SS and brings it nearest the flops' mean. In T2 the
pins' transition is 18.9 to 32.0 ps at TT and 26.4 to 46.3 ps at SS
(``make power-macro-gates``).

Clock tree
~~~~~~~~~~

With ``GATED_MACRO_CLOCKS=1`` the tree stage (``flow/macro_gates.tcl``)
finds each macro clock pin through its gate: a pin whose net is driven by a
clock gate whose clock input is on ``core_clk``. The gate's clock input
leaves the net while the register tree is built, as the macro pins
themselves do in 1.0. The gate and its pin buffer add about 85 ps, so a
macro must take its clock three levels above a leaf. Trial T1 of run 019
hung each macro's buffer there, on the tree's own nets, and the six buffers
on one such net slowed every flop below it by about 10 ps, which left
35.7 ps of skew at the flops at SS against the limit of 30 ps. The stage
therefore hangs all ten macros on one branch buffer (``clkbuf_macro_branch``)
at the centre of their clock pins, driven from the net of the tree's root
buffer, where a load slows every flop alike. Each macro has a clock buffer of
its own on that branch at its first clock pin, which drives the clock inputs
of its gates, and each gate and pin buffer is placed at its pin. The branch
buffer takes the tree's buffer size that brings the mean of all macro pins
nearest the flops' mean, and each macro's buffer and pin buffers then take
the sizes that bring its own pins nearest. In trial T2 the skew at the flops
is 22.3 ps at SS, the macro pins arrive 3.6 to 16.3 ps after the flops' mean
at SS (1.3: -3.9 to +10.6 ps), and hold into the macro pins is the class
that ``make hold-classes`` reports.

Scan
~~~~

The test enable of each new gate is ``scan_en``, as for every other clock
gate of the block, so every gate is open while shifting and shift runs as in
1.3. In capture the gates follow their enables. No gate is a scan element,
and the chains are those that the stitch stage builds.

Macro models
~~~~~~~~~~~~

The macros' simulation models (``rtl/models/``) act only at a clock edge with
the port enabled. ``fakeregfile_128x64`` updates its read register at a rising
``rclk`` with ``ren_in`` set and writes at a rising ``wclk`` with ``wen_in``
set, and ``fakeram7_256x256`` does either at a rising ``clk`` with ``ce_in``
set. In a cycle without an access nothing changes whether the clock runs or
stops, and the gate passes exactly the edges at which the enable is set, so
the function at the macro pins is the same. The gating check shows this on
the routed netlist over the workload run: each pin has exactly one edge in
every cycle whose enable is set and none in any other.

Predicted power
~~~~~~~~~~~~~~~

For the workload run, with the standard cells as in 1.3 plus the 28 cells
that the gates bring (18 pin buffers and 10 macro buffers, whose clock
energy is small), release 1.4 should draw:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.3 (mW)
     - 1.4 predicted (mW)
   * - standard cells
     - 6.86
     - about 6.9
   * - bank clock pins
     - 45.74
     - 5.03
   * - buffer clock pins
     - 5.72
     - 1.32
   * - macros' accesses, pin nets and leakage
     - 1.42
     - 1.42
   * - stated macro power
     - 42.00
     - 42.00
   * - total
     - 101.74
     - about 56.7

The prediction lies 23 mW inside the goal of 80 mW. The stated macro power
alone is three quarters of it and does not fall with the activity.

The flow has no power report. A vectorless estimate would give every gated
pin the clock's full rate and leave out the stated 42 mW, so power is judged
only by sign-off's workload run on the layout, and the first such run on a
routed trial is read against this prediction.

Release 2.1
-----------

Release 2.1 is the 1.4 function, with the 18 macro clock pins behind their
gates, laid out at 842 ps in the released outline, with the released pins and
abstract. It is judged against the limits of the 1.1875 GHz grade with the
base grade's power goal, at most 80 mW at TT over the workload run
(``signoff/pse-fast-power.limits.toml``). The sources are a copy of the 1.4
sources (the 1.1, 1.3 and power patches applied in turn), with the design
file ``eco/fast-power/design.json`` at 842 ps, and ``make fast-power-src
fast-power-synth fast-power-place fast-power-final fast-power-views`` runs
the stages with the settings of 2.0 and 1.4 into ``build/fast-power``. The
release has its own sign-off configuration,
``signoff/pse-fast-power.toml``. No RTL change is planned.

Predicted power
~~~~~~~~~~~~~~~

The bench counts cycles, so every duty of 1.4 (Access duty) holds at 842 ps,
and each part that switches scales with the clock, by 941 / 842 = 1.118. The
stated macro power is the grade's.

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0, sign-off (mW)
     - 1.4, sign-off (mW)
     - 2.1 predicted (mW)
   * - standard cells
     - 7.44
     - 6.76
     - about 7.4
   * - cost banks' typical views (8)
     - 52.24
     - 6.14
     - 6.86
   * - mode-record buffers' typical views (2)
     - 6.69
     - 1.62
     - 1.81
   * - stated macro power
     - 47.40
     - 42.00
     - 47.40
   * - total
     - 113.75
     - 56.51
     - about 63.5

The standard cells are taken at 2.0's 7.44 mW less the 1.5% by which 1.4's
cells draw less than 1.3's, so they lie between 2.0's figure and 1.4's scaled
by the clock (7.55 mW). The prediction lies 16.5 mW inside the goal. As in
1.4, power is judged only by sign-off's workload run, and its first run on a
routed trial is read against this table.

Area
~~~~

The 1.0 outline allows at most 6,734.4 um2 of synthesised area (Area under
Release 2.0). Run 019 measured the gates at 22.2 um2 against the 1.0
netlist, a figure that also holds the 1.1 and 1.3 changes and so does not
apply here. The basis for 2.1 is the same function and mapping at 842 ps
with and without the gates: the 1.3 function synthesised for area first is
2.0's netlist, and the 1.4 function synthesised the same way is 2.1's.

.. list-table::
   :header-rows: 1

   * - Netlist at 842 ps, ``SYNTH_GOAL=area``
     - Cells
     - Synthesised area (um2)
     - Floorplan check
   * - 1.3 function (2.0)
     - 45,247
     - 6,712.7
     - 48.84%
   * - 1.4 function (2.1)
     - 45,004
     - 6,687.4
     - 48.66%

The 18 gates themselves are ``ICGx1_ASAP7_75t_R`` cells of 0.262 um2, 4.72 um2
in all, and their enables are terms that the banks and buffers already
decode for their own enable pins. The 1.4 netlist is nevertheless 25.3 um2
smaller: with one more gate in each cone the synthesiser mapped the lanes'
adders with 243 fewer cells, which is the mapping's own variation and not a
cost of the gates. 2.1 therefore keeps 47.0 um2 of the budget, against the
21.7 um2 of 2.0. The room would now hold one 32-bit cost register in each
lane (about 18.7 um2 for the two), but such a stage changes the latency table
and the released function, and the trials need none. Closure at 842 ps
rests on placement, sizing and Vt, as in 2.0, and any RTL change would come
with the report that calls for it and be reviewed as a change of the
architecture.

Gate enables
~~~~~~~~~~~~

Each gate's enable is timed against the gate's own clock, which arrives
ahead of the macro pin by the gate and its pin buffer. At 941 ps, 1.4 kept at
least 127.0 ps of setup slack at SS (the read gate of bank 4). With the same
logic and the same clock at the gates, 842 ps would leave about 28 ps. A
macro pin that moves earlier by way of its macro buffer or the branch takes
its gates' clocks with it and costs the enables the same amount, while a
pin buffer or a gate of a faster threshold moves the pin alone. The 2.1 tree
therefore places the pins with the threshold of each macro's gates and pin
buffers where it can, and the macro gate report must show no negative
enable slack at any corner.

Macro clock pins
~~~~~~~~~~~~~~~~

The architecture wants the banks and the flops to see the same insertion.
In 1.4 the tree stage sized the branch and the macro buffers by the
placement estimate, which put the bank pins within -0.8 to +2.5 ps of the
flops' mean and the two buffers' pins at +8.2 and +8.8 ps (the largest
buffers could bring them no nearer). Extracted after routing, the pins
arrived 3.6 to 16.3 ps after the flops' mean at SS: the flops' mean came out
earlier than the estimate and the branch and macro nets later, by 4 to
15 ps depending on the macro.

Which side of the mean is safer depends on the path. A late macro clock
takes hold margin from the paths into the macro pins, the block's thinnest
hold class at 842 ps (+4.3 ps at FF in 2.0), and gives it to the macros'
read paths, which keep 153 ps. An early macro clock does the opposite, and
if it is early through the macro buffers it takes the enables' setup slack
as well. The target is therefore a band of 10 ps either side of the flops'
mean at SS, checked on the extracted layout.

Two settings that only the 2.1 make gives place the pins in the tree stage
(``flow/macro_gates.tcl``):

- ``MACRO_CLOCK_AIM`` is the arrival against the flops' mean, in ps, that the
  sizing aims at under the placement estimate, to allow for the later
  routed branch. The first 2.1 trial measures the offset.
- ``MACRO_CLOCK_VTS`` lists the thresholds that each macro's gates and pin
  buffers may take together besides LVT. SLVT moves a macro's pins earlier
  and RVT later, by a few ps each, without moving the gates' clocks, so the
  macros near the branch can be slowed and the far ones sped up where the
  buffer sizes alone run out.

Without them the stage reads as in 1.4, so the 1.4 tree is rebuilt
unchanged. The macro gate report of 2.1 (``make fast-power-macro-gates``)
fails on a pin more than 10 ps from the flops' mean at SS, above 60 ps of
transition at TT, or with a negative enable slack at any corner, and the
same rule must fail on the 1.4 layout, whose bank 0 pins lie at +16.3 ps.

Clock pin load
~~~~~~~~~~~~~~

The ``core_clk`` pin drives the wire to the tree's root buffer and that
buffer's input. The pin sits on the south edge at (87.0, 0.0) um, and the
tree builder places the root buffer toward the centre of its first level:

.. list-table::
   :header-rows: 1

   * - Layout
     - Root buffer (um)
     - Wire to the pin
     - Pin load at SS
   * - 1.3
     - (89.7, 69.4)
     - about 72 um
     - 11.46 fF
   * - 2.0
     - (93.4, 75.6)
     - about 82 um
     - 12.64 fF
   * - 1.4
     - (86.6, 52.7)
     - about 53 um
     - 8.86 fF

The load grows by about 0.13 fF per um of wire from about 2 fF at the buffer,
so the pin stays within 1.3's 11.46 fF while the root buffer lies within
about 73 um of the pin. The 2.0 tree put it 9 um further, which is why 2.0
is signed off for encoder-core trees of 45 to 111 ps. The load of 2.1 is read
from its SS view. ``make core-clock`` on 2.1 builds its points from that
capacitance: each leaf carries 6 fF, the released points' load, plus the
difference between 11.46 fF and the pin, so the core's tree sees the load of
1.3's pin and must give 40 to 110 ps. A pin above 11.46 fF, which would need
a negative load, fails the check, as the 2.0 view's pin must in its bad
case.

Output transitions
~~~~~~~~~~~~~~~~~~

The outputs are driven from the port buffers, which the tree stage inserts
and the repair may not touch at 842 ps (``HOLD_PORT_BUFFERS``). Every output
of 2.1 must switch at SS no slower than 1.3's worst in its port group,
``cand_ready`` 29.8 ps, the decision port 125.0 ps, the register port
153.1 ps and ``scan_out`` 268.6 ps, at the Liberty comparison's clock slew and
4 fF, as ``make fast-power-output-transitions`` checks. 2.0 and 1.4 already
meet these.

Status
------

The RTL is frozen, and with it the outline of 177.876 x 148.230 um
(26,366.6 um2, 1.2:1), derived above from 48% of the area left by the macros
and their halos. The outline never grows. The level, rebuilt from an empty
build folder, passes the whole sign-off run and the project's own checks
(run 006). Release 1.1, the ECO described above, passes its own sign-off run
with the frozen check judged (run 011). Release 1.2 passes its own sign-off
run with the frozen check judged against the 1.1 database (run 012), and the
three releases are rebuilt and judged from one clean checkout in run 013.
Six pins of the 1.2 Liberty views miss the clock repair's arc targets and
stand in ``signoff/pending`` with their cause. Release 1.3 passes its own
sign-off run with the frozen check judged against the 1.2 final DEF with
fill (run 014), and the four releases are rebuilt and judged from one clean
checkout in run 015.
Release 2.0 passes its own sign-off run at 842 ps (run 017), and the five
configurations are rebuilt and judged from one clean checkout in run 018.
Release 1.4 passes its own sign-off run with 56.5 mW at TT against the goal
of 80 mW (run 020), after the trials of run 019, and the six configurations
are rebuilt and judged from one clean checkout in run 021. Release 2.1
passes its own sign-off run at 842 ps with 62.8 mW at TT (run 023), after
the trials of run 022, and the seven configurations are rebuilt and judged
with the release bars from one clean checkout in run 024.
