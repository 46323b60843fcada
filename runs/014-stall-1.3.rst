Release 1.3: the decision-stall bit in metal and vias
=====================================================

Release 1.3 adds the sticky decision-stall bit at STATUS bit 5, made on the
1.2 spare cells in metal and vias alone (``make stall-layout``). The change
starts from the 1.2 final database with fill, once the rebuilt 1.2 DEF and
netlist have matched release run 013's checksums (``make
stall-base-check``, whose copy with one line added fails). This run is the
first whole sign-off of ``signoff/pse-stall.toml`` on the final 1.3 layout,
made with ``--record``, which added the ``pse-stall`` rows to
``runs/signoff.csv``; the rows of 1.0, 1.1 and 1.2 are unchanged.

::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       18 of 18 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  slack        45 of 45 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1143 s
           note: 36946 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1220 s
           note: survivor 7 (all): .../stall/src/rtl/pse_reg_port.sv:247: bit 11 of 'clear ? 16'd0 : done_count' stuck at 0
           note: survivor 107 (control): .../stall/src/rtl/pse_merge_lane.sv:180: g_lane[1].u_lane.late[12] stuck at 1
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse-stall: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures are 0 cells added, removed, resized or moved and 23 nets
rerouted, the 23 nets that the change file names; ``frozen.layers`` holds
V0 and every layer from V4 up. Setup slack is +31.1 / +176.7 / +233.6 ps
(``func``, SS / TT / FF) and +3,367.0 / +3,556.2 / +3,662.5 ps (``shift``),
hold slack +15.0 / +10.6 / +6.2 ps in both modes, as in 1.2 within 0.3 ps.
Sign-off's ``core_clk`` skew is 28.1 ps (1.2 26.3 ps) and the port
registers lie within 15.7 ps of the mean (limit 47 ps). Power at TT is
101.7 mW and IR drop 2.03%, as in 1.2.

Mutant 7 is new to the 1.3 draw: bit 11 of the count held at 0 when no CLEAR
is written needs 2,048 completed superblocks, which no run reaches. It lies
on a 1.1 line, and it is listed in the README as a weakness of the bench.

Why sign-off counted 624 cells in 1.2
-------------------------------------

The 1.2 frozen check counted 624 added cells where the project's cell script
counts 665 (656 spares and 9 repair cells). Its own netlist of the final
layout lists all 665, and the 41 tie-high spares appear there with no
connection at all (``TIEHIx1_ASAP7_75t_R spare_g00_tiehi_0 ();``), while
every other added cell has at least one: 665 less 41 is 624. Sign-off counts
an added cell only once a pin of it is connected, so a tie-high wired into
use would count as added, against the 1.3 goal of 0. The change therefore
moves no input to a tie-high output, and every input of a used spare is
used, so no tie-low cell drives a used spare either.

The change
----------

The change file ``eco/stall/change.txt`` names 11 spares and 23 nets (11 new,
12 released): each pin with the net it leaves and the net it joins.
``scripts/stall_change.py`` checks every entry against the 1.2 netlist (the
spare is unused, the net it leaves is the one it is on, no tie-high output,
one driver on each new net) and writes the database commands that the apply
stage runs on the 1.2 database.

Before the route, the apply stage estimates the clock from placement:

::

   flops before: min 228.9 mean 239.5 max 255.5 ps, skew 26.6 ps
   flops after:  min 228.9 mean 239.5 max 255.8 ps, skew 26.9 ps
   leaf clkfix_clk_3 before: min 253.0 mean 253.1 max 253.2 ps
   leaf clkfix_clk_3 after:  min 255.5 mean 255.8 max 256.7 ps
   new register spare_g06_sdf_0: 256.7 ps

The first routes used the routing stage of 1.1 and 1.2 in a scratch session
in which every net that the change does not name is held as special wiring.
Two faults of that router shaped the stage:

- it takes no special wire of a net as a connection, so a released net whose
  wires were held had to be routed to one of its pins, and the pins it left
  out faced their own net's wire as a foreign shape (143 violations, all
  between nets and their own pins);
- with the released nets' wires and pins left as they were, it routes only
  the branches to the new pins, but it moves a released wire now and then to
  make way (one M4 jog of ``clkfix_clk_3`` moved up one track in every seed).

The stage keeps the released nets' pins and wires, gives the change's nets
the layers M2 to M4, lets the released nets route first, and blocks V4 but
at the released nets' own vias: without that block one via took the
``dec_valid`` branch onto its M5 trunk and changed two more masks. The
splice keeps every 1.2 wire of a net that gains a pin and adds only the new
pieces that reach a new pin, so a moved copy is left out; the 1.2 DEF is
checked for opens by metal alone and for the router's rules after the
splice (0 and 0). A net that only loses pins takes the scratch route's wire,
which mends what the cut left.

Timing and arcs
---------------

Each layout was judged on its Liberty views against 1.2's. The bit first
entered read data at the read data flop's D input, behind its OA211: that
put 45 ps on the rate table's path and SS setup at -14.1 ps. It now enters
at the OA211's B input, which had 178 ps of slack, and the layout's timing
equals 1.2's (SS setup +23.7 ps and FF hold +6.8 ps in the flow's report).

Then ``dec_ready`` set the difficulty, since any load on its 1.1 tap chain
also slows the count's path, and the new path to the register crosses the
core as the count's does:

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``dec_ready``
     - FF setup (ps)
     - SS hold (ps)
     - ``dec_valid`` SS (ps)
   * - 1
     - spare INVx4 on the tap buffer's output, NAND2 at the east edge, one
       buffered net to the register
     - +7.3
     - -5.0
     - +4.9
   * - 2
     - the 1.1 inverter's output ``eco_net13196`` in place of the spare
       inverter
     - +15.8
     - -4.8
     - +3.4
   * - 3
     - both levels buffered to the register, INVx4 and NAND2 there
     - +6.6
     - -2.3
     - +3.9
   * - 4
     - ``dec_ready`` into the OAI22 through buffers alone, ``dec_valid``
       inverted at the register
     - +1.6
     - -2.3
     - +3.9

In attempt 2 the branch from the 1.1 inverter climbed to M6 to cross the
east edge, and with V4 blocked it could only land on the old via, which the
wiring check took for an open. Attempt 4 is the release: every arc of the
1.3 views lies within 5 ps of 1.2's, the largest being ``scan_out[2]``
(+4.5 ps at SS) and ``dec_valid`` (+3.9 ps).

Equivalence
-----------

The first sign-off run of the 1.3 layout (``build/signoff/pse-stall``) left
645 registers of the lanes' ``child_none_cost`` undecided in ``equiv``:
synthesis of the 1.3 RTL had built the lanes' adders otherwise than 1.0's
synthesis, which the layout keeps (4,436 full adders against 4,673). The
reference is now built like the 1.0 run: ``make stall-synth`` runs the 1.0
synthesis again, which must repeat the 1.0 netlist, writes how it built its
operators, and builds the 1.3 RTL like it. ``equiv`` then passed in 57 s.

The project's checks on the 1.3 layout
--------------------------------------

- ``make stall-spare-cells``: 656 spares in 41 groups, 11 in use and matched
  pin by pin to the 13 entries of the change file, no tie cell in use, 645
  unused. The mix holds in every group; 61,593 of 1,047,160 sites lie more
  than 25 um from a group with an unused cell of every kind (g02 has no
  INVx4 or NAND2x1 left, g06 no OAI22x1, g08 and g19 no BUFx4), at most
  44.3 um. Its bad cases (a used spare with an input still tied, a change
  file that names another spare, one unparsed, one absent) fail.
- ``make stall-scan-chains``: every 1.2 chain kept in order and one flop
  added, chain 2 from 584 to 585; 81 spare flops passed over, the spare
  check's 82 less the one in use. The 1.3 netlist with the register taken
  off its chain fails. ``make scan-sim`` shifts all 16 chains with no
  mismatch.
- ``make stall-equivalence``: EQUIVALENT, the routed 1.3 netlist against the
  patched 1.3 RTL, with 645 spares left out (the spare check's count), the
  two gate clones folded and ``spare_g06_sdf_0`` named as
  ``u_reg_port.stall_sticky``; the 1.1 mutant and a spliced spare are
  NOT-EQUIVALENT. Of ``make stall-equivalence-bad``, the copy whose register
  takes its data from its scan input is NOT-EQUIVALENT at ``reg_rdata[5]``,
  while the 1.2 netlist with its count of 656 ends without a verdict
  (exit 2), so the target fails and stays open.
- ``make stall-own-checks`` (13 checks): reset from X, scan shift, latency
  (at most 10 cycles), the clock check, Vt mix (11.7% SLVT), the delivered
  SDC and model checks with their bad cases, the encoder-core clock range
  (worst hold +6.72 ps, CORE CLOCK PASS) and hold by class all pass. The
  clock check gives ``core_clk`` skew at the flops of 29.1 ps at SS (limit
  30) and 20.8 ps at FF. The leaf ``clkfix_clk_3`` moved from 244.2 to
  247.0 to 247.2 ps, and the new register arrives at 248.3 ps, 1.8 ps after
  the latest flop of 1.2 (246.5 ps).

DRC on the changed wiring
-------------------------

``make stall-drc-windows`` lists the 24 DRC windows that hold changed wiring
and which draws read them (``runs/014-drc-windows.txt``). The default draw
of the first whole run and seeds 1 to 7, eight draws, all passed with 0
violations (35,186 to 38,184 markers in unjudged stock rules) and read 172
of the 270 windows, 22 of the 24 changed ones. Column 5 row 2 (the register
port: 385 logic cells, 15 spares, 13 of the 39 new V1 vias) and column 17
row 2 (east edge: 236 logic cells, 16 spares, M3 to M4 only) were read by
none, and are not checked.
