Design review
=============

Each row is a fault shown by working a concrete case through the plan. Rows
DR-01 to DR-14 were found in the first plan, rows R2-1 to R2-6 in the plan
as revised after them, rows ECO-1 to ECO-7 in the plan of the release 1.1
change, the count of completed superblocks made as an ECO, rows SP-1 to
SP-8 in the plan of release 1.2, the spare cells and the clock repair, and
rows MO-1 to MO-9 in the plan of release 1.3, the decision-stall bit made in
metal and vias alone, rows FG-1 to FG-5 in the plan of release 2.0, the
1.1875 GHz grade, rows PW-1 to PW-4 in the plan of release 1.4, the macro
clocks gated by their access enables, and rows FP-1 to FP-7 in the plan of
release 2.1, the 1.4 function at 842 ps. Every fix is part of the
specification, and a row that changes nothing gives the
reason. Runs named ``+test=NAME`` are testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - Two superblocks in flight shared one header register. After a coarse
       superblock with few decision items the next header is admitted at
       cycle 214, and the first superblock's nodes 83 and 84 then read the
       symbol table with the next superblock's contexts and lambda.
     - serious
     - Lambda and the 170 context bits are kept for each slot and freed with
       the slot's other resources. Lambda travels with each beat through cost
       formation.
     - ``+test=review``, a coarse superblock followed by two full ones with
       other contexts and lambdas
   * - DR-02
     - A/B partitions summed the children's best costs, which can pick a tree
       that AV1 cannot code. At a 16x16 node with zero symbol costs, child 0
       has NONE 1000 and SPLIT 400. HORZ_A = 400 + 500 + 900 = 1800 wins,
       but the codable HORZ_A costs 2400 and SPLIT at 2100 is the true best.
     - serious
     - An A/B partition is eligible only when every child square it uses
       chose NONE, and traceback emits those children as leaf blocks. When
       such a child chose another partition the node takes the next best,
       which the specification states.
     - ``+test=review`` with this case (node 64), model and bench agreeing
       on eligibility
   * - DR-03
     - Bank conflicts stretched the latency. Three nodes whose best costs
       share bank 5 start at edges 0, 1 and 2 while the input writes bank 5
       every other cycle. The third writes at edge 12 and its parent reads at
       13, beyond 11, and a lane that takes a node every four cycles
       overwrites its result at edge 10.
     - serious at three lanes, minor at two
     - Dispatches are spaced so that one node reads the banks in any cycle
       and no two write-backs fall on one edge. A write-back waits at most one
       cycle for the input, which alternates bank groups, so the best cost is
       readable after 9 or 10 cycles at one to three lanes.
     - ``+test=workload`` and ``+test=stalls``, where every node's write-back
       meets the input's bank writes at full rate; latency check on the routed
       netlist over both runs
   * - DR-04
     - Symbol costs were not scaled by each superblock's lambda. A 2-bit
       symbol at lambda 4,000 costs 8,000, beyond any 12-bit table entry,
       and the table can only change between superblocks.
     - serious for the encoder
     - The table holds partition rates in 1/512-bit units, and each lane
       forms (rate x lambda + 256) >> 9 with the superblock's lambda while
       the operands are read.
     - ``+test=workload`` with lambda varied per superblock
   * - DR-05
     - There was no usable bank model, and a read of the word being written
       occurs in normal traffic (8x8 node 1 reads bank 1 word 1 while beat 6
       writes its other half). The kit's Verilog for ``fakeregfile_128x64``
       has one address, one clock and no mask.
     - minor
     - The project's model has the Liberty's pins. A read of the word being
       written returns the old word, and the half left out of the write mask
       keeps its value.
     - every run that streams a superblock, netlist simulation at sign-off
   * - DR-06
     - A synchronous reset cannot reach registers behind a closed clock gate.
       With ``dec_valid`` high, ``dec_ready`` low and a core reset of 20
       cycles, the output register keeps an item of a dropped superblock, a
       beat count survives from mid-superblock, and ``cand_ready`` is still
       high at the first edge of the reset.
     - serious
     - The gates of registers with a reset value open during their domain's
       reset. Valid bits, counters and state machines run on the free-running
       clock. ``cand_ready``, ``dec_valid`` and ``reg_ack`` are gated by the
       synchronised reset (see also R2-1 and R2-5).
     - ``+test=core_reset`` with ``dec_ready`` low and with the upstream idle
       mid-superblock, four-state reset simulation
   * - DR-07
     - Nothing re-framed the candidate stream after a reset of one side, and
       decision items marked no superblock boundary. When the upstream sends
       record beat 101 after a core reset, that beat is taken as a header and
       every later superblock straddles two.
     - serious
     - ``cand_header`` frames the stream. Stray record beats are dropped and
       counted, an early header aborts the partial superblock with a sticky
       bit and no decisions, and ``dec_data`` carries first-item and
       last-item flags.
     - ``+test=core_reset`` with the upstream carrying on,
       ``+test=framing`` with a superblock one beat short
   * - DR-08
     - A held table write locked the register port while the decision port
       was back-pressured. With ``dec_ready`` low for 100 us not even STATUS
       could be read.
     - serious
     - A RATE or MASK write waits only for merging, never for the decision
       port, and headers wait for the write (see also R2-2). Reads are served
       at once.
     - ``+test=registers``, a mask write under long decision back-pressure
   * - DR-09
     - A write pending across a core reset raced a header offered in the
       first cycle after the reset, and the outcome depended on whether the
       request synchroniser is reset.
     - minor
     - The pending request is carried out before the first header is
       admitted.
     - ``+test=reset_edges`` with a write pending across a core reset and a
       header offered as the reset ends
   * - DR-10
     - Both buffers and all eight banks stood in one row of a 180 x 150 um
       outline. With 2 um halos the row takes 173.4 um and leaves 3.3 um at
       each edge, against about 10.7 um for the input stage. The macro area
       with halos was also given as 7,830 um2, which is the bare area.
     - serious
     - The banks stand in two rows of four at the centre, and the outline is
       derived from the macro area with halos (10,274 um2).
     - first floorplan and placement with the layout picture, floorplan check
   * - DR-11
     - Buses cross the die over the macros, where only M6 runs east to west.
       That gives 525 tracks over a bank row against about 531 crossing nets.
     - minor
     - The record select sits next to buffer 0, so only 64 bits of read data
       cross, and buffer 1's write data is registered once on the way. The
       crossing is counted in the congestion budget.
     - congestion map of the first global route
   * - DR-12
     - The ten-way compare in two stages takes about 970 ps in LVT at SS,
       against the 941 ps period.
     - minor
     - The compare takes up to three stages within the latency budget, and
       SLVT on the sum and compare cone stays within the 28% limit.
     - placed timing at SS, Vt mix check
   * - DR-13
     - The specification's ceiling of 100,000 cells is twice the estimate of
       50,000, so the size check passes designs of up to 150,000 cells.
     - minor
     - Not changed. Synthesis settings alone move the count by half, and the
       area is held by the 48% utilisation rule and the outline frozen at RTL
       freeze.
     - cell count recorded at every synthesis
   * - DR-14
     - The throughput goal of 384 cycles applies at every lane count, while
       one lane is accepted at 640 cycles.
     - minor
     - Not changed now. The goal is set again for the lane count chosen
       after the trial synthesis.
     - ``+test=workload``, figure ``superblock_cycles``
   * - R2-1
     - A core reset opened the symbol table's row clock gates with all other
       gates, so the reset could write the RATE table, which has no reset
       value and must keep its contents.
     - serious
     - The table's gates stay closed in reset and open only for a table
       write.
     - ``+test=core_reset`` reading the table back, four-state reset
       simulation
   * - R2-2
     - A RATE or MASK write could take effect inside a superblock. When the
       input stalled mid-superblock and the lanes drained, no node was in
       flight, so the write went ahead and the rest of the superblock was
       merged with the new values.
     - serious
     - The write is held while any superblock lies between the admission of
       its header and the write-back of its node 84, or its abort. No header
       is admitted while a write is held.
     - ``+test=registers`` with a write during an input stall
   * - R2-3
     - The A/B sums used the children's full best costs, which include the
       NONE partition symbol that AV1 never codes for those quarters. With
       lambda 512 at a 16x16 node, both top children NONE at 1000 + 300,
       bottom half 2000, HORZ_A rate 500 and a NONE sum of 4800, HORZ_A
       came to 5100 and lost to NONE.
     - serious
     - The A/B sums use bk - Nk, the child's NONE record cost. HORZ_A is now
       1000 + 1000 + 2000 + 500 = 4500 and is taken.
     - ``+test=review`` with this case at nodes 64, 81 and 84
   * - R2-4
     - A cfg reset could corrupt the address and data of a held write, which
       the core side read from the cfg side's registers.
     - serious
     - The core side copies address and data when it sees the request, the
       payload registers have no reset, and the cfg side starts no request
       until the core side is idle.
     - ``+test=cfg_reset`` with a held write carried out across a cfg reset
       and accesses after it
   * - R2-5
     - The reset synchroniser's output, which asserts asynchronously, drove
       the port handshakes and clock gates directly, so a reset could change
       ``cand_ready`` inside the upstream's setup window.
     - serious
     - Two plain flops follow the synchroniser and only their output is
       used, so ``cand_ready``, ``dec_valid`` and ``reg_ack`` change only at
       a clock edge.
     - port output timing at sign-off, ``+test=core_reset``, four-state
       reset simulation
   * - R2-6
     - No outcome was defined for a mask that enables only partitions that
       are not eligible at the node.
     - minor
     - The node takes NONE with the sum c0 + S0.
     - ``+test=masks``
   * - ECO-1
     - With the existing checks unchanged the bench fails. After four
       superblocks STATUS reads 4 in bits 31:16, but the expected STATUS
       values and the traffic check hold those bits at 0, so every run with a
       superblock fails, and with it the gate-level runs and the clean run of
       the mutant check.
     - serious
     - Every STATUS expectation of the patched bench takes the count from the
       bench's model of the decision port. No other check changes.
     - the twelve runs of the patched bench on the patched RTL (``make
       eco-sim`` and the ``bench`` check of ``signoff/pse-status.toml``) and
       on the routed ECO netlist (its ``gatesim`` check); all twelve fail on
       the 1.0 RTL
   * - ECO-2
     - Changing the RTL and ``signoff/pse.toml`` in place loses the released
       design. After a record run of 1.1 the 1.0 rows no longer match, no
       configuration signs 1.0 off, and a parameter switched off need not
       rebuild the 1.0 netlist.
     - serious
     - The 1.0 files stay as released. The RTL, model and bench changes are
       patches in ``eco/`` applied to a copy, and the ECO has its own
       configuration with the same limits, a frozen table and its own goals.
     - ``make signoff`` runs both configurations, and ``make
       eco-base-check`` holds the rebuilt 1.0 DEF and netlist to the
       checksums of release run 009
   * - ECO-3
     - The frozen check cannot judge a start that it cannot read (the
       router's database), and a final DEF with fill as the start makes
       every new cell remove a filler, so placement fails. A removed tie
       cell on ``reg_rdata[31:16]`` fails it too.
     - serious
     - The start is a DEF written from the 1.0 routed database before fill.
       Fill is placed after the ECO. The ECO removes no base cell (the port
       buffers of ``reg_rdata[31:16]`` stay and take new inputs), so
       ``except`` is empty.
     - ``frozen`` judged in the ECO's sign-off runs, with its figures
   * - ECO-4
     - Facts of 1.0 carried into the 1.1 configuration become false. The
       constant-output allowance still names ``reg_rdata[31:16]``, and the
       rebuilt check compares the 1.1 Liberty views with 1.0 copies that
       have no arcs on those pins.
     - serious
     - The ECO's configuration drops those names and names the 1.1 Liberty
       copies. The LEF stays the 1.0 file.
     - ``structure`` and ``rebuilt`` of ``signoff/pse-status.toml``
   * - ECO-5
     - An excerpt of the equivalence checker's log in the run record puts a
       tool's message outside ``tools/``.
     - minor
     - The run record states the result in plain words. Notes on the tools
       stay in ``tools/``.
     - reading of ``runs/`` and ``tools/``
   * - ECO-6
     - A netlist edited in Python cannot be loaded into the routed database,
       whose router takes Tcl, and a proof of the edited file would not be
       of the laid-out netlist.
     - serious
     - The script writes database commands that the router runs on the base
       database, and the proof is of the netlist written from that database.
     - ``make eco-equivalence`` on the routed ECO netlist, and sign-off's
       ``equiv`` check against the patched RTL's netlist
   * - ECO-7
     - The bench already has twelve runs, the most that sign-off takes, so a
       new run for the count would fail the design check.
     - minor
     - The count's checks go into the existing runs.
     - ``design`` check of ``signoff/pse-status.toml``
   * - SP-1
     - The scan chain script took every scan flop on no chain as a fault, so
       with spare flops off the chains the scan shift simulation of the 1.2
       netlist would stop before writing its chains, and its bad case would
       fail for the wrong reason. Skipping spares by name would also excuse
       a spare that a later metal-only change uses without stitching it.
     - serious
     - The script passes over a flop only when its clock, scan enable and
       scan input sit on tie nets and its output drives nothing, prints the
       count (82 on 1.2), and fails on a spare flop with a live clock or a
       load on no chain.
     - ``make scan-sim`` on the 1.2 netlist (16 chains, 0 mismatches),
       ``make scan-chains-spare-bad``
   * - SP-2
     - The equivalence proof stops on anything the checker would drop or
       guess, and open-output spares are exactly that, so the proof of the
       1.2 netlist would end without a verdict.
     - serious
     - The proof's copy leaves out only cells with every input on a tie net
       and no load, prints the count and holds it equal to the spare check's;
       the stop setting stays on, and a copy with a spare wired into a live
       net keeps that spare and is found unequal.
     - ``make spares-equivalence``, ``make drop-spares-cases``
   * - SP-3
     - The read data flops arrived about 30 ps late behind a buffer under
       their 1.0 clock gate, whose other flops arrive about 8 ps before the
       latest. Any buffer under the gate adds more than the 10 ps that a
       30 ps skew leaves.
     - serious
     - A clone of the 1.0 gate on the same clock input, enable and test
       enable, with the prefix ``clkfix_``, drives the read data flops.
     - ``make clock-skew`` on 1.2 with its 30 ps limit (27.4 ps),
       ``make spares-arc-targets`` (core_clk insertion within 0.3 ps of 1.0)
   * - SP-4
     - About 15 ps of the 24.7 ps by which ``cand_ready`` moved lie in the
       core reset net that 1.1 routed again, not in the clock leaf, so a
       repair of clock cells alone cannot bring the arc back within 5 ps.
     - serious
     - The split was measured first (about 8 ps clock, 17 ps reset nets).
       The count's reset tap moved off the inverter before ``cand_ready``,
       whose net is back on its 1.0 route, and the two reset nets that 1.1
       moved were routed again. The arc came back from +24.7 to +6.9 ps and
       stands in ``signoff/pending`` with its cause.
     - ``make spares-arc-targets``
   * - SP-5
     - Reading 250 of the 270 DRC windows is out of reach: each draw adds
       fewer new windows and takes 18 to 28 minutes, so about 20 draws would
       take 6 to 9 hours beside the release run.
     - serious
     - At least five further seeds, at most three at a time, before the
       release run; the windows that no draw read are listed with what lies
       in them.
     - DRC seed table in the 1.2 run record
   * - SP-6
     - The cell script counted resized cells without failing on them, so it
       could not show that no 1.0 cell was resized.
     - minor
     - It fails on a 1.0 cell moved, resized or removed against the 1.0
       start DEF, with a bad case for each.
     - ``make spares-cells``, ``make eco-cells-bad``
   * - SP-7
     - Up to 885 spares and the repair's cells could exceed the goal of 900
       added cells.
     - minor
     - Spares lie between 443 and 850; 1.2 adds 656 spares and 9 repair
       cells.
     - ``frozen`` goals of ``signoff/pse-spares.toml``, ``make spare-cells``
   * - SP-8
     - The hold-by-class step read the 1.0 sign-off folder by default, so on
       the 1.2 layout it would report 1.0's figures.
     - minor
     - The 1.2 checks point it at the 1.2 sign-off run.
     - ``make spares-own-checks`` (``HOLD_RUN`` of the 1.2 run)
   * - MO-1
     - The routing stage of 1.1 and 1.2 destroys and routes again the whole
       wire of every net it touches and moves neighbours (399 nets rerouted
       against 239 asked for in 1.1, 143 against 67 in 1.2). Routed that way,
       a metal-only change routes the ``dec_ready`` tap, the reset net, the
       clock leaf and the scan links again in full, so the held layers fail
       ``frozen`` or nearly every mask changes.
     - serious
     - The change is routed in a scratch session from the 1.2 DEF with every
       net that the change file does not name held as special wiring, and
       its wires are spliced into the 1.2 DEF. A released net that gains a
       pin keeps its 1.2 wires and gains the branch; one that loses a pin
       loses only the branch.
     - ``frozen`` of ``signoff/pse-stall.toml`` (23 nets rerouted, as the
       change file names), ``make stall-masks``
   * - MO-2
     - Taking the nearest leaf and a free reset tap repeats the fault of 1.1,
       which hung its flops on the core reset stage's leaf and tapped the
       reset at the first inverter and so put about 8 and 10 ps into
       ``cand_ready``. Skew at the flops was 27.4 ps against 30, and a
       metal-only change cannot resize anything to win it back.
     - serious
     - The register's leaf arrives inside the spread of the flops, the reset
       stage's leaf and branch are not used, and the reset comes from the
       inverter that the 1.2 repair chose for the count. The arrival and the
       leaf's shift are estimated in the apply stage before the route. No
       leaf within reach has flops that touch no port at all, and the leaf
       used captures ``dec_ready`` only through the count, as the register
       itself does; this is stated in the plan.
     - ``make stall-own-checks`` (clock check), insertion and arcs of
       ``make stall-arc-targets``
   * - MO-3
     - Sign-off counted 624 added cells in 1.2 where the project counts 665.
       If sign-off passes over unconnected cells, a tie-high that the change
       wires into use shows as added and the goal of 0 added cells fails.
     - serious
     - Settled from the 1.2 frozen check's own netlist: the 41 tie-high
       cells have no connection, and 665 less 41 is 624. No input moves to a
       tie-high output, and every input of a used spare is used.
     - 1.3 run record, ``cells_added`` of ``signoff/pse-stall.toml``
   * - MO-4
     - A partly used group breaks the spare check and the proof's count: a
       group that lends one NAND2 fails a mix rule judged on unused cells,
       and a tie-low cell that still ties a used spare stays in the proof's
       copy, so "656 less those in use" fails on a correct layout.
     - serious
     - A tie cell that drives a used spare counts as in use; the mix is
       judged on every cell of a group and the tie, fixed and halo rules on
       its unused cells; the proof's count is the spare check's count of
       unused cells.
     - ``make stall-spare-cells`` and its bad case, ``make stall-equivalence``
   * - MO-5
     - Reads at random times under random ``dec_ready`` can be served before
       or after the first stall, and the interface said only that a read is
       served at once, so an exact cycle-by-cycle reference would fail at
       random.
     - serious
     - A read returns the bit as it stood in one core cycle between the rise
       of ``reg_req`` and of ``reg_ack`` (``interface.rst``); a read whose
       window holds the change accepts either value and is counted; the stall
       in the cycle of a CLEAR is tested with the phase-locked trials of 1.1.
     - the twelve bench runs of ``eco/stall/design.json`` on RTL and
       netlists, each printing its count of windowed reads
   * - MO-6
     - The bad cases can fail for the wrong reason: the 1.2 netlist run with
       the 1.3 count stops at the count, and a swap of like pins stays equal.
     - minor
     - The 1.2 netlist runs with its own count of 656, and the mutated copy
       moves the register's data input to the net on its scan input. The
       copy is found NOT-EQUIVALENT at ``reg_rdata[5]``; the 1.2 netlist
       ends without a verdict (exit 2), since the 1.3 register has no
       partner in it and from reset the two differ only after a stall, and
       stands open.
     - ``make stall-equivalence-bad``
   * - MO-7
     - A scan link broken across two leaves adds their skew to shift-mode
       hold (worst +6.2 ps at FF), and the scan flop's inverting output flips
       the chain's ``scan_out``.
     - minor
     - The link is broken between ``done_count[8]`` and ``done_count[15]``,
       both on the register's own leaf; chain 2 grows to 585 flops and its
       ``scan_out`` becomes inverted, as ``integration.rst`` states.
     - ``make scan-sim`` on the 1.3 netlist, ``shift`` hold of the 1.3 run
   * - MO-8
     - The 80 DRC windows that no 1.2 draw read lie at the core edges and in
       the macro channels, where a route from the east-edge ``dec_ready`` to
       the register port in the lower left would run.
     - minor
     - The route runs along the rows below the register files, and the
       changed-wiring windows that no draw reads are listed.
     - DRC draws of the 1.3 run record
   * - MO-9
     - Checking the base "as for 1.1" would check the 1.0 database, while
       1.3 starts from 1.2.
     - minor
     - The change checks the rebuilt 1.2 DEF and netlist against release
       run 013's checksums, with a bad case.
     - ``make stall-base-check``
   * - FG-1
     - A bench run of 2,048 superblocks for the count does not fit. The
       twelve timed runs carry about 150 superblocks and must stay under
       40 s on gates, where they run at 7,650 to 8,960 cycles a second, so
       the 440,000 cycles alone would take 44 to 65 s, and mutant 7 would
       survive the release run again.
     - serious
     - The count goes into no bench run. A project test wraps the 16-bit
       count once at the register port of the 2.0 RTL (70,198 completions,
       38 reads, about 4 s) and fails on a copy with mutant 7's change.
       Mutant 7 stays a listed survivor of sign-off's mutant check, with
       that test named.
     - ``make fast-count-wrap fast-count-wrap-bad`` in ``make signoff`` and
       CI; the 2.0 mutant check (run 017)
   * - FG-2
     - CI took 945 s at 1.3, with a function step of about 200 s. A 2.0
       function step beside 1.3's would take it to about 1,150 s, and with
       the flow, early sign-off and floorplan steps left on 1.0 the 842 ps
       constraints would never be checked in CI.
     - serious
     - The 2.0 function step takes the place of 1.3's, which keeps
       ``lock,design``. The flow through placement with its constraint
       checks, equivalence, early sign-off, floorplan and Vt mix steps run
       on 2.0.
     - CI step times in the release record (run 018)
   * - FG-3
     - The released outline leaves about 2% of synthesised area. The
       floorplan check holds the starting utilisation to 48% +- 1% of the
       15,392.9 um2 of free core, so the synthesised cell area may reach
       6,734.4 um2 against 6,594.8 um2 in 1.0, while one register stage on
       the ten 32-bit sums of both lanes takes about 233 um2 and a faster
       mapping grows cells.
     - serious
     - The plan states the budget, and every trial is held to it before an
       RTL or mapping change is accepted. The balanced mapping at 842 ps
       came to 6,771.7 um2 and was rejected. The area-first mapping came to
       6,712.7 um2 (48.84%) and placed within the 5% bar, so no register
       stage was added.
     - the trial table of run 016; ``make fast-check-floorplan``
   * - FG-4
     - A pending row cannot be released. A missed period may stand in
       ``signoff/pending``, but ``--release`` allows nothing open, so
       ``make release`` could never end as the release asks.
     - serious
     - ``pse-fast`` runs with the release bars only if it passes. The 2.0
       layout passed the whole sign-off at 842 ps with no pending row
       (run 017), so ``make release`` runs it with the release bars like the
       other four.
     - the release run's verdicts (run 018)
   * - FG-5
     - A pipeline stage uses the last latency cycle. The latency check gives
       10 of 11 cycles, so one added stage anywhere between bank read and
       write-back gives 11 and a second fails. A stage inside the sums or
       the ten-way compare is what the specification's known risk rules
       out, and the plan's latency table was left unchanged.
     - serious
     - At most one stage may be added between bank read and write-back,
       never inside the sums or the compare, and the latency table,
       microarchitecture and, where the ports see it, the interface change
       with it as an architecture change. No report called for a stage:
       every path group closed with Vt, sizing and placement, so the 2.0
       RTL is the 1.3 RTL and the latency stays at 10 cycles.
     - the latency check on the routed 2.0 netlist (run 017)
   * - PW-1
     - The latency check's bank monitor counts cycles on the bank's own
       ``rclk`` edge. With ``rclk`` gated by the read enable each bank counts
       only its own reads, so first reads of different banks no longer line
       up with a node, and a best-cost write in a cycle without a read is
       never logged. The released monitor on the 1.4 netlist reports 2,876
       problems, and its bad case, which delays a write line without a read,
       finds no such line. A correct 1.4 design fails and the 11-cycle limit
       is not shown.
     - serious
     - A 1.4 monitor in a new file (``tests/latency/pse_latency_gated_tb.sv``)
       counts cycles on the ungated ``core_clk`` and samples each bank's read
       and write pins at that edge. On the 1.3 netlist its traces equal the
       released monitor's. The released monitor stays for 1.0 to 2.0.
     - the latency check on the routed 1.4 netlist and its bad case (run 020)
   * - PW-2
     - The tree stage finds macro clock pins only on ``core_clk`` and hangs
       each on its own buffer at the leaf nearest the flops' mean. Behind a
       gate it finds none, so every macro pin arrives a gate delay after the
       flops. The block's clock gate module uses the kit's smallest gate,
       which into one macro pin gives about 385 ps of transition at SS and
       237 ps at TT (limits: the macro's own transition and 60 ps at TT),
       and even the largest gate's 18 ps at FF exceeds the +6.2 ps of hold
       into the macro pins.
     - serious
     - Under ``GATED_MACRO_CLOCKS=1`` the tree stage finds each macro pin
       through its gate, drives the pin through a clock buffer of its own and
       hangs the gates on one branch off the root buffer's net, sized to land
       the macro pins at the flops' mean. Each enable is timed against the
       gate's earlier edge. The plan gives the gate, the pin buffer and the
       slew of each pin.
     - the clock check (skew, and the macro pins' insertion against the
       flops), hold by class into the macro pins, sign-off slew and slack
       (runs 019 and 020)
   * - PW-3
     - A bench patch that counts macro clock edges would reach inside the
       design, which sign-off's ``design`` check forbids, and the bench
       already has its twelve runs, so the check for a gate enable held at 1
       (a power-only mutant) could not stand in the bench.
     - serious
     - The gating check is a project test run by ``make signoff``, with a
       monitor bound to the macro modules as the latency check does. It
       counts each macro clock pin's edges against its enable over the
       workload and fails on a copy with a gate enable held at 1, and on
       sign-off's surviving mutant 7, which opens the read gate of bank 3
       in cycles without a read.
     - the gating check and its two bad cases (runs 019 and 020)
   * - PW-4
     - The flow has no power report, and a vectorless one gives a gated pin
       the clock's full rate and leaves out the 42 mW of stated macro power,
       so trial power figures taken from the flow would show no gating and
       could not be read against the 80 mW goal.
     - serious
     - Each trial states the power that the counted duties predict (2.86 mW
       per pin times its duty, 42 mW stated, the cells). Power is measured
       only by sign-off's workload run on the layout, and the first one on a
       routed trial is read against the prediction.
     - the trial record (run 019, 56.7 mW predicted and 56.5 mW signed
       off) and sign-off's ``power_mw`` against the goal
   * - FP-1
     - The clock pin bound and ``make core-clock`` disagree. The check fails
       unless the sweep's slews at SS reach within 5 ps of both 40 and
       110 ps, and the top slew moves about 4.2 ps per fF, so the released
       points pass only a pin of about 11.4 to 12.5 fF and the 1.4 points
       only about 8.7 to 9.9 fF. A 10.5 fF pin meets the 11.46 fF bound and
       fails with both files, and a 12.0 fF pin breaks the bound and passes
       with the released points.
     - serious
     - The 2.1 check builds its points from the pin's capacitance in the
       2.1 SS view (``scripts/core_clock_points.py``): each leaf carries
       6 fF plus the difference to 11.46 fF, and a pin above 11.46 fF
       fails. The 2.1 ``cfg_clk`` pin (7.99 fF against 4.62 fF) then pushed
       the top point to 110.4 ps, so each clock's leaf carries its own
       pin's difference to 1.3.
     - ``make core-clock`` on 2.1 (42.7 to 105.3 ps, worst hold +8.21 ps)
       with the weak tree and the 2.0 view's 12.64 fF pin as bad cases
       (run 023)
   * - FP-2
     - No check can fail on the plan's two new clock targets: the clock
       check fails only on the flops' skew, the macro gate report only when
       it lacks its 18 pins, and the Liberty comparison fails on no
       capacitance change. The 1.4 layout, with its pins at +3.6 to
       +16.3 ps, passes all of them.
     - serious
     - ``make fast-power-macro-gates`` fails on a pin more than 10 ps from
       the flops' mean at SS, above 60 ps at TT, or with a negative enable
       slack (``scripts/macro_gate_limits.py``, limits set by the 2.1 make
       alone). Its bad cases are the same rule on the 1.4 reports and a 2.1
       report with one enable slack made negative. FP-1 covers the pin
       bound.
     - the macro gate report on 2.1 (-2.0 to +7.1 ps) and on 1.4 (fails at
       +16.3 ps), runs 022 and 023
   * - FP-3
     - The tree-stage change that the macro pin target needs rebuilds
       released layouts. The tree stage depends on ``flow/macro_gates.tcl``
       under ``GATED_MACRO_CLOCKS=1``, which 1.4 sets, and ``rebuilt``
       holds 1.4's Liberty arcs to 0.5 ps; an edit of ``flow/cts.tcl``
       moves 1.0's tree, which fails ``make eco-base-check`` and 1.1 to 1.3
       with it.
     - serious
     - Every 2.1 change of a stage is read only under a setting that the
       2.1 make alone gives (``MACRO_CLOCK_AIM``, ``MACRO_CLOCK_VTS``,
       ``BUFFER_EVERY_OUTPUT``), and those settings count in the stamps of
       the tree stage and after it only. The checksums of run 020's 1.4 DEF
       and netlist are in ``eco/release-1.4.sha256`` and
       ``make power-release-check`` holds the rebuilt 1.4 layout to them.
     - the rebuilt 1.0, 2.0 and 1.4 layouts equal to their checksums after
       the edits (run 023), and the release run
   * - FP-4
     - The stated reason for the macro pin target was wrong: the crossbar
       paths out of the banks keep 153.3 ps in 2.0, and the worst path
       (+29.0 ps) lies inside lane 0. What the macro clock's place binds at
       842 ps is hold into the macro pins (+4.3 ps at FF in 2.0) and the
       gate enables' setup, which lose every ps by which the pins move
       earlier.
     - minor
     - The plan states the target against those two and the architecture's
       rule that banks and flops see the same insertion. The tree moves a
       pin later or earlier with its gate's and pin buffer's threshold,
       which leaves the gate's own clock in place.
     - hold into the macro pins +8.5 ps at FF; enable setup at least
       +119.6 ps at SS (run 023)
   * - FP-5
     - A 2.1 function step in CI repeats 1.4's: the same RTL, bench and
       mutants, about 140 s.
     - minor
     - CI runs 2.1's ``lock,design,bench,coverage,mutants`` in place of
       1.4's, and 1.4 keeps ``lock,design``. The flow, early sign-off and
       placement checks move from 2.0 to 2.1.
     - the CI step times of the release record
   * - FP-6
     - The gates' area had no stated basis: run 019's 22.2 um2 is measured
       against the 1.0 netlist, and added to 2.0's 6,712.7 um2 it passes the
       ceiling of 6,734.4 um2.
     - minor
     - The plan measures on the same function and mapping at 842 ps with
       and without the gates: 6,712.7 um2 for the 1.3 function and
       6,687.4 um2 for the 1.4 function, 47.0 um2 inside the ceiling.
     - the floorplan check on the 2.1 trials (48.66%, run 022)
   * - FP-7
     - The RTL fallback had no room: one 32-bit cost register in each lane
       takes about 18.7 um2, against the margin of about 15 um2 expected.
     - minor
     - The plan states that closure at 842 ps rests on placement, sizing and
       Vt, as in 2.0, and that any RTL change is reviewed as an
       architecture change. None was needed.
     - the trial table of run 022 (placed at +12.6 ps)
