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
acknowledge pass through two-flop synchronisers, and address, data and read
data are stable while qualified. Each direction is therefore bounded by a
``set_max_delay`` of one ``core_clk`` period without clock latency, and hold
is not checked between the two clocks. The reset inputs are asynchronous and
enter through their reset synchronisers.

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
     - Power (mW)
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
21 mV on each of ``VDD`` and ``VSS`` at the nominal 0.7 V. The macros are
counted at 9 mW per ``fakeram7_256x256`` and 3 mW per
``fakeregfile_128x64``, 42 mW in all, or 60 mA at 0.7 V. The power of the
standard cells comes from the activity of the workload run on the final
netlist at sign-off. The routed block drew 101.6 mW at TT over the workload
run, 94.9 mW of it the macros' stated figures, and its static drop was
2.03% on ``VDD`` and 1.94% on ``VSS`` (run 006).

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
