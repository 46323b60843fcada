Integration
===========

The partition search engine is delivered as one hard block, ``pse``, with one
instance in each encoder core, eight in the SoC. It is hardened flat in ASAP7,
so the block has no inner level that the integrator needs to see. Its ports
and behaviour are specified in Interface (``interface.rst``), and its outline,
pins and budgets are derived in Plan (``plan.rst``). The figures below come
from release 1.0 (run 009, ``runs/009-release-1.0.rst``) unless another run is
named. Release 1.1 keeps the outline and pins of 1.0, and what it changes for
the integrator is given under Release 1.1. The releases delivered now are
1.6 (941 ps) and 2.3 (842 ps), given under Release 1.6 and Release 2.3, each
with the outline, pins and abstract of 1.0.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/`` from the routed
database ``build/flow/6_2_final.odb``. The LEF abstract and both Liberty views
of the release are also kept in ``views/``. Every whole sign-off run compares
them with the files just built, so the copies in ``views/`` are those of the
routed block. GDS, netlist and SPEF are rebuilt by make and are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
     - Made from
   * - GDS
     - ``pse.gds``
     - 
     - final DEF merged with the kit's cell layouts; the SRAM macros are
       empty cells of the kit's abstracts
   * - LEF
     - ``pse.lef``
     - 
     - routed database, written in the SS session
   * - Liberty, SS
     - ``pse_ss.lib``
     - SS, 0.63 V, 100 C, ``func``
     - routed database and SS parasitics, one session
   * - Liberty, FF
     - ``pse_ff.lib``
     - FF, 0.77 V, 0 C, ``func``
     - routed database and FF parasitics, one session
   * - netlist
     - ``pse.v``
     - 
     - routed database
   * - SPEF
     - ``pse_ss.spef``, ``pse_ff.spef``
     - SS and FF
     - extracted from the routed database in each corner's session
   * - SDC
     - ``pse_func.sdc``, ``pse_shift.sdc``
     - ``func`` and ``shift``
     - routed database with both corners loaded and the project's
       constraints, written out as plain commands

Each Liberty view is written in a session that has only its own corner
loaded, so that the FF view carries FF clock-to-output delays. It is written
from the functional constraints without the port driver, so that the top's own
drivers are counted once.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

The SDC of each mode stands alone. Every budget is resolved to a number, and
its clock reference is a named register clock pin near the mean arrival of
that clock at SS and FF. Loaded with ``pse.v``, the kit's and macros' Liberty
and one corner's SPEF, each file gives no warning, and the worst slack per mode
and corner equals that of the project's constraints read with both corners
loaded, as the flow reads them (``make views-sdc-check``). Read with one
corner at a time, as sign-off reads them, the project's constraints choose a
reference register for each corner, and their worst slack can then differ
from the delivered file's by up to about 1.5 ps, because no ``cfg_clk``
register lies within 1 ps of the mean at both corners.

The Liberty views hold their clock-to-output arcs and the clock tree delays
without derates, and their setup and hold arcs with the block's derates. The
top must apply the 5% cell derates (0.95 early, 1.05 late) to each ``pse``
instance. ``make model-check`` times a wrapper with one block once with the
Liberty view and once with the routed netlist and its SPEF, with the budgets,
driver and load of the specification. The worst slack per port group agrees
within 5 ps:

.. list-table::
   :header-rows: 1

   * - Group, SS
     - Setup, netlist / Liberty (ps)
     - Hold, netlist / Liberty (ps)
   * - ``cand_``
     - 123.0 / 120.7
     - 94.3 / 92.5
   * - ``dec_``
     - 78.3 / 79.5
     - 68.0 / 69.4
   * - ``reg_``
     - 1950.7 / 1950.1
     - 81.9 / 81.4
   * - ``scan_``
     - 333.4 / 331.3
     - 74.4 / 77.0

.. list-table::
   :header-rows: 1

   * - Group, FF
     - Setup, netlist / Liberty (ps)
     - Hold, netlist / Liberty (ps)
   * - ``cand_``
     - 308.0 / 305.5
     - 40.1 / 38.2
   * - ``dec_``
     - 249.6 / 251.1
     - 32.1 / 33.5
   * - ``reg_``
     - 2063.2 / 2062.6
     - 32.6 / 32.2
   * - ``scan_``
     - 459.7 / 457.5
     - 34.3 / 34.0

The clock insertion that each view gives agrees within 2 ps once derates are
left out of both sides. The reserved outputs ``dec_data[159:88]`` are constant
and the unused inputs ``reg_wdata[31:12]`` are not read, so these pins have no
timing arcs. In release 1.0 the outputs ``reg_rdata[31:16]`` are also constant
and have no arcs. Release 1.1 drives them from ``cfg_clk``.

Release 1.1
-----------

Release 1.1 adds a count of completed superblocks to STATUS bits 31:16, which
read 0 in release 1.0. The count wraps at 65,536 and is cleared by a CLEAR
write and by a core reset, as Interface gives it. The change is made as an
ECO on the routed layout of 1.0, so the outline, the pins and the LEF abstract
are those of 1.0, and the port budgets, clock periods and reset rules given
below still apply. The outputs ``reg_rdata[31:16]`` are now driven by flops
on the gated ``cfg_clk``, as bits 15:0 are, and have clock-to-output arcs from
``cfg_clk``. The 48 new flops join the scan chain of their clock domain that
ends nearest to them. Chain 2 grows from 552 to 584 flops (the counter and
read data bits on ``core_clk``) and chain 15 from 44 to 60 (the read data
bits on ``cfg_clk``). The other chains keep the lengths given under Scan.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0
     - Release 1.1
   * - LEF
     - ``views/pse.lef``
     - ``views/pse.lef``
   * - Liberty, SS
     - ``views/pse_ss.lib``
     - ``views/pse_ss_1.1.lib``
   * - Liberty, FF
     - ``views/pse_ff.lib``
     - ``views/pse_ff_1.1.lib``

``make eco-views`` writes the views of 1.1 into ``build/eco/views/`` from
``build/eco/flow/6_2_final.odb`` with the scripts of ``make views``, and the
Liberty views in ``views/`` are copies of those files. The abstract that it
writes equals ``views/pse.lef`` byte for byte (``make eco-lef-check``). GDS,
netlist, SPEF and SDC of 1.1 are written beside them and are not kept in the
repository.

Liberty arcs
~~~~~~~~~~~~

``make liberty-compare`` compares the Liberty views of the two releases pin by
pin and arc by arc, and writes every change with its old and new value to
``build/eco/views/liberty_changes_ss.txt`` and ``liberty_changes_ff.txt``.
Each table is taken at the driver and load of the budgets, which is an input
and clock slew of 21 ps at SS and 10 ps at FF and a load of 4 fF on each
output. The slews are the output transition of ``BUFx4_ASAP7_75t_R`` at the
first entry of the kit's tables (5 ps input, 2.88 fF load). The load index of
an output arc starts at the pin's own capacitance, so the 4 fF is added to it.

No pin and no arc is removed. The 32 arcs added are the early and late
clock-to-output arcs of ``reg_rdata[31:16]`` from ``cfg_clk``. The early times
stand in the arcs that carry an ``sdf_cond``, as in every view of the block.

.. list-table::
   :header-rows: 1

   * - ``reg_rdata[31:16]``, new arcs
     - SS (ps)
     - FF (ps)
   * - clock to output, early
     - 287.1 to 333.3
     - 149.5 to 172.9
   * - clock to output, late
     - 297.5 to 344.1
     - 154.8 to 178.3
   * - output transition
     - 26.4 to 33.6
     - 13.9 to 15.7

Bits 15:0 of the 1.1 view give 183.8 to 226.8 ps from clock to output at SS
and 100.8 to 115.9 ps at FF. The largest move among the 1.0 arcs is that of
``cand_ready``, 24.7 ps later at SS. Its path starts at the core reset
stage, whose net now also resets the counter and was routed again with the
new pins, and whose clock leaf also clocks ten counter flops. Its slack
against the budget is 97.7 ps at SS in flat timing. Every arc that moved by more than 1 ps at either
corner is listed below. A row gives the largest change among the rise and fall
tables of the arc, positive where the value of 1.1 is larger, and a range
where the row covers several pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``cand_header``, ``cand_valid``
     - setup to ``core_clk``
     - -4.8
     - within 1
   * - ``cand_header``, ``cand_valid``
     - hold to ``core_clk``
     - +5.3
     - +2.8
   * - ``cand_ready``
     - ``core_clk`` to output, early / late
     - +4.9 / +24.7
     - +2.4 / +12.2
   * - ``dec_ready``
     - setup to ``core_clk``
     - within 1
     - +13.9
   * - ``dec_ready``
     - hold to ``core_clk``
     - +21.2
     - +6.3
   * - ``dec_valid``
     - ``core_clk`` to output, early / late
     - +14.8 / +9.4
     - +8.5 / +4.6
   * - ``dec_data[87]``
     - ``core_clk`` to output, early / late
     - +3.1 / +4.5
     - +1.8 / +2.3
   * - ``reg_addr[8]``
     - setup / hold to ``cfg_clk``
     - +1.3 / -1.2
     - within 1
   * - ``reg_addr[9]``
     - setup to ``cfg_clk``
     - -1.0
     - within 1
   * - ``reg_req``
     - setup / hold to ``cfg_clk``
     - +2.3 / -2.1
     - +1.0 / within 1
   * - ``reg_ack``
     - ``cfg_clk`` to output, early / late
     - +2.4 / +2.5
     - +1.0 / +1.0
   * - ``reg_rdata[15:0]``
     - ``cfg_clk`` to output, early
     - +9.1 to +13.3
     - +4.4 to +6.5
   * - ``reg_rdata[15:0]``
     - ``cfg_clk`` to output, late
     - +10.5 to +14.7
     - +4.8 to +7.0
   * - ``reg_rdata[0]``, ``[2]``, ``[7]``, ``[8]``, ``[11]``, ``[12]``
     - output transition
     - +1.0 to +6.6
     - within 1 to +2.7
   * - ``core_rst_n``
     - setup / hold to ``core_clk``
     - -4.8 / +6.9
     - -3.2 / +3.7
   * - ``scan_in[1]``
     - setup / hold to ``core_clk``
     - +2.3 / -2.1
     - +1.1 / within 1
   * - ``scan_in[2]``
     - setup / hold to ``core_clk``
     - +13.6 / -12.5
     - +6.6 / -5.9
   * - ``scan_in[7]``
     - setup / hold to ``core_clk``
     - +2.2 / -2.0
     - +1.8 / -1.6
   * - ``scan_out[0]``
     - ``core_clk`` to output, early / late
     - +7.7 / +7.4
     - +3.7 / +3.6
   * - ``scan_out[2]``
     - ``core_clk`` to output, early / late
     - +65.1 / +74.7
     - +31.9 / +37.1
   * - ``scan_out[7]``
     - ``core_clk`` to output, early / late
     - +2.0 / +2.0
     - +1.5 / +1.5
   * - ``scan_out[15]``
     - ``cfg_clk`` to output, early / late
     - +76.3 / +76.7
     - +34.7 / +34.7
   * - ``scan_out[4]``, ``[7]``, ``[14]``, ``[15]``
     - output transition
     - +1.8, +5.6, +2.4, +1.1
     - +1.3, +4.7, +2.1, within 1
   * - ``core_clk``
     - insertion, max
     - +23.2
     - +13.7
   * - ``cfg_clk``
     - insertion, min / max
     - +3.3 / +4.3
     - +1.6 / +3.2
   * - ``cfg_clk``
     - minimum period
     - +1.1
     - within 1
   * - ``cfg_clk``
     - minimum pulse width
     - +2.3
     - within 1

The pin capacitance moved by more than 0.1 fF on the pins below.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS, 1.0 / 1.1 (fF)
     - FF, 1.0 / 1.1 (fF)
   * - ``cfg_clk``
     - 4.47 / 4.61
     - 4.93 / 5.07
   * - ``dec_ready``
     - 1.48 / 2.38
     - 1.73 / 2.75
   * - ``reg_rdata[0]``
     - 3.58 / 4.01
     - 3.58 / 4.01
   * - ``reg_rdata[7]``
     - 5.55 / 5.82
     - 5.55 / 5.82
   * - ``reg_rdata[8]``
     - 3.53 / 3.98
     - 3.53 / 3.98
   * - ``reg_rdata[12]``
     - 4.37 / 4.62
     - 4.37 / 4.62
   * - ``scan_in[5]``
     - 21.13 / 21.36
     - 21.20 / 21.43
   * - ``scan_in[7]``
     - 16.12 / 18.38
     - 16.23 / 18.48
   * - ``scan_in[13]``
     - 9.21 / 9.69
     - 9.31 / 9.80
   * - ``scan_mode``
     - 6.71 / 6.84
     - 7.11 / 7.24
   * - ``scan_out[4]``
     - 27.54 / 27.89
     - 27.54 / 27.89
   * - ``scan_out[6]``
     - 30.10 / 30.22
     - 30.10 / 30.22
   * - ``scan_out[7]``
     - 32.12 / 32.86
     - 32.12 / 32.86
   * - ``scan_out[14]``
     - 26.50 / 26.80
     - 26.50 / 26.80

Timing checks
~~~~~~~~~~~~~

The checks of Using the timing views were run on the 1.1 layout in the second
make that ``make eco-own-checks`` starts, with its flags and the targets
``views-sdc-check``, ``views-sdc-bad``, ``model-check`` and
``model-check-bad`` alone. Every check passed, and both bad cases failed as
intended. The figures of 1.0 come from the same targets run again on the
release 1.0 layout, whose Liberty views and abstract equal those in
``views/``, and its ``model-check`` figures equal those of run 009. In both
releases the delivered SDC gives the same worst slack as the project's
constraints, and the constraints that the sessions hold are the same (2,301
lines in ``func`` and 2,303 in ``shift``).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0 / 1.1 (ps)
     - Hold, 1.0 / 1.1 (ps)
   * - ``func`` SS
     - 23.4 / 23.6
     - 13.1 / 13.1
   * - ``func`` FF
     - 239.2 / 235.0
     - 6.8 / 6.8
   * - ``shift`` SS
     - 3,327.8 / 3,309.8
     - 13.1 / 13.1
   * - ``shift`` FF
     - 3,640.7 / 3,632.0
     - 6.8 / 6.8

The Liberty views of 1.1 agree with flat timing of the 1.1 netlist within 5
ps in every port group (``make model-check``):

.. list-table::
   :header-rows: 1

   * - Group and corner
     - Setup 1.0, netlist / Liberty (ps)
     - Setup 1.1, netlist / Liberty (ps)
     - Hold 1.0, netlist / Liberty (ps)
     - Hold 1.1, netlist / Liberty (ps)
   * - ``cand_`` SS
     - 123.0 / 120.7
     - 97.9 / 95.5
     - 94.3 / 92.5
     - 94.5 / 92.7
   * - ``dec_`` SS
     - 78.3 / 79.5
     - 75.6 / 76.8
     - 68.0 / 69.4
     - 67.9 / 69.2
   * - ``reg_`` SS
     - 1950.7 / 1950.1
     - 1878.6 / 1878.1
     - 81.9 / 81.4
     - 86.9 / 86.5
   * - ``scan_`` SS
     - 333.4 / 331.3
     - 331.7 / 329.6
     - 74.4 / 77.0
     - 80.2 / 79.8
   * - ``cand_`` FF
     - 308.0 / 305.5
     - 295.8 / 293.4
     - 40.1 / 38.2
     - 40.2 / 38.3
   * - ``dec_`` FF
     - 249.6 / 251.1
     - 245.5 / 246.7
     - 32.1 / 33.5
     - 32.0 / 33.4
   * - ``reg_`` FF
     - 2063.2 / 2062.6
     - 2026.5 / 2025.9
     - 32.6 / 32.2
     - 35.3 / 34.9
   * - ``scan_`` FF
     - 459.7 / 457.5
     - 458.2 / 456.0
     - 34.3 / 34.0
     - 36.0 / 35.6

The latest insertion of ``core_clk`` grows from 255.5 to 278.8 ps at SS and
from 149.7 to 163.5 ps at FF in flat timing, and that of ``cfg_clk`` from 81.1
to 85.8 ps and from 47.6 to 50.9 ps. Each view gives every insertion within 2
ps of flat timing, as in 1.0. The figures under Clocks are those of 1.0. In
1.1 the clock check (``make clock-skew`` on the ECO layout, run 010) gives:

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Flops: min / mean / max (ps)
     - Skew among the flops (ps)
     - Port registers from the mean (ps)
   * - ``core_clk`` SS
     - 219.1 / 232.6 / 268.6
     - 49.5
     - within 15.1
   * - ``core_clk`` FF
     - 125.7 / 135.2 / 158.3
     - 32.6
     - within 10.6
   * - ``cfg_clk`` SS
     - 74.0 / 78.8 / 82.3
     - 8.3
     - within 4.8
   * - ``cfg_clk`` FF
     - 43.9 / 46.5 / 49.2
     - 5.3
     - within 2.7

The latest ``core_clk`` flops are the new ``core_rdata[31:16]``, which a new
buffer under their ICGx4 clock gate clocks about 30 ps after the others. The
core clock check of an encoder core's tree (``make core-clock``) and the hold
by class of path end were run on 1.0 only.

Release 1.2
-----------

Release 1.2 keeps the function, pins, outline and abstract of 1.1. It adds
656 spare cells in 41 groups for later metal-only changes, and it moves the
clocks of the 1.1 flops onto clones of their 1.0 gates and leaf buffers, so
that the clock insertion of the block is that of 1.0 again. The scan chains
have the lengths of 1.1 (chain 2 584 flops, chain 15 60), since no spare is
stitched.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
     - Release 1.2
   * - LEF
     - ``views/pse.lef``
     - ``views/pse.lef``
   * - Liberty, SS
     - ``views/pse_ss_1.1.lib``
     - ``views/pse_ss_1.2.lib``
   * - Liberty, FF
     - ``views/pse_ff_1.1.lib``
     - ``views/pse_ff_1.2.lib``

``make spares-views`` writes the views of 1.2 into ``build/spares/views/``
from ``build/spares/flow/6_2_final.odb``, one corner a session, and the
Liberty views in ``views/`` are copies of those files. Its abstract equals
``views/pse.lef`` byte for byte (``make spares-lef-check``).

Spare cells
~~~~~~~~~~~

Each group holds two SDFHx1_ASAP7_75t_L scan flops, one ICGx3_ASAP7_75t_L
clock gate, two each of NAND2x1, NOR2x1, INVx4 and BUFx4, one each of
AOI22x1, OAI22x1 and XOR2x1 (all ``_ASAP7_75t_R``), and one TIEHIx1 and one
TIELOx1 cell. Every input of a spare is on its group's tie-low net
``spare_gNN_lo`` and every output is open, so the spares draw no switching
power and no spare flop is on a scan chain or the clock tree. The groups
are fixed, clear of the macros' 2 um halos, and every standard-cell site of
the core lies within 22.4 um (Manhattan) of a group's centre, against a
limit of 25 um. ``make spare-cells`` checks the groups on the final DEF and
writes the spare map, one line a group with its centre, bounding box and
cells, to ``build/spares/reports/spare_map.txt``. The plan gives how a
metal-only change brings a spare into use.

Liberty arcs
~~~~~~~~~~~~

``make spares-liberty-compare`` compares the 1.2 views with those of 1.0 and
of 1.1, at the slews and load given for 1.1, and writes the reports to
``build/spares/views/liberty_changes_CORNER_RELEASE.txt``. No pin and no arc
is removed against either release, and no arc is added against 1.1. The
table gives every arc that moved by more than 1 ps against 1.0 or 1.1, as
the largest change among its rise and fall tables, positive where the 1.2
value is larger.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arc
     - SS, against 1.0 / 1.1 (ps)
     - FF, against 1.0 / 1.1 (ps)
   * - ``core_clk``
     - insertion, max
     - within 1 / -23.2
     - within 1 / -13.7
   * - ``cfg_clk``
     - insertion, min / max
     - +1.7 / +1.8, -1.9 / -2.5
     - +1.0 / +1.9, within 1 / -1.6
   * - ``cfg_clk``
     - minimum period / pulse width
     - +1.4 / within 1, within 1 / -1.6
     - within 1
   * - ``cand_header``, ``cand_valid``
     - setup / hold to ``core_clk``
     - within 1, +4.5 / -5.1
     - within 1, within 1 / -2.6
   * - ``cand_ready``
     - ``core_clk`` to output, early / late
     - within 1 / +6.9, -4.8 / -17.8
     - within 1 / +3.8, -2.2 / -8.5
   * - ``dec_ready``
     - setup to ``core_clk``
     - within 1
     - +15.8, +1.9
   * - ``dec_ready``
     - hold to ``core_clk``
     - +17.3, -3.9
     - +3.9, -2.3
   * - ``dec_valid``
     - ``core_clk`` to output, early / late
     - +6.7 / +5.7, -8.0 / -3.8
     - +3.7 / +3.6, -4.8 / -1.2
   * - ``dec_data``
     - ``core_clk`` to output, early / late
     - within 1, -4.0 / -4.3
     - within 1, -1.8 / -1.9
   * - ``core_rst_n``
     - setup / hold to ``core_clk``
     - -1.6 / +2.8, +3.2 / -4.1
     - -1.3 / +2.0, +2.0 / -1.7
   * - ``cfg_rst_n``
     - setup / hold to ``cfg_clk``
     - within 1 / +1.5, -1.6 / +2.0
     - within 1, within 1 / +1.1
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``, ``reg_req``
     - setup / hold to ``cfg_clk``
     - up to -2.7 / +3.0, -2.1 / +2.5
     - up to -1.4 / +1.5, -1.1 / +1.3
   * - ``reg_ack``
     - ``cfg_clk`` to output, early / late
     - +3.4 / +3.9, +1.0 / +1.5
     - +1.7 / +1.8, within 1
   * - ``reg_rdata[15:0]``
     - ``cfg_clk`` to output, early / late
     - +1.4 to +6.1 / +1.8 to +6.4, -9.0 to -7.2 / -10.0 to -8.2
     - +2.9 / +1.0 to +3.0, -4.1 to -3.1 / -4.5 to -3.3
   * - ``reg_rdata[0]``, ``[8]``
     - output transition
     - +6.6, -3.8
     - +2.7, -1.5
   * - ``reg_rdata[31:16]``
     - ``cfg_clk`` to output, early / late
     - new in 1.1, -7.4 to -3.5 / -9.1 to -4.5
     - new in 1.1, -5.6 to -1.3 / -6.3 to -1.4
   * - ``scan_in[1]``, ``[7]``, ``[15]``
     - setup / hold to the clock of the chain
     - up to +2.4 / -2.2, within 1 to -1.3 / +1.8
     - up to +1.8 / -1.6, within 1
   * - ``scan_in[2]``
     - setup / hold to ``core_clk``
     - +14.1 / -13.0, within 1
     - +6.8 / -6.1, within 1
   * - ``scan_out[0]``, ``[7]``
     - ``core_clk`` to output, and transition of ``[7]``
     - +7.6, +5.6, within 1
     - +3.7, +4.7, within 1
   * - ``scan_out[2]``
     - ``core_clk`` to output, early / late
     - +59.5 / +70.2, -5.6 / -4.6
     - +30.0 / +35.9, -1.9 / -1.2
   * - ``scan_out[15]``
     - ``cfg_clk`` to output, early / late
     - +72.3 / +71.5, -4.1 / -5.2
     - +32.9 / +32.6, -1.8 / -2.0

The pin capacitances of 1.2 equal those of 1.1 within 0.1 fF, except
``reg_rdata[7]``, which is 0.26 fF lower (5.57 fF). Against 1.0 they keep
the changes listed for 1.1 (``dec_ready`` +0.90 fF at SS, ``scan_in[7]``
+2.24 fF, ``reg_rdata[0]`` and ``[8]`` +0.43 fF).

The clock repair holds the 1.2 views to 1.0 within 5 ps on the latest and
earliest ``core_clk`` insertion, on ``cand_ready``'s clock-to-output and on
every arc that 1.1 moved by more than 5 ps, ``scan_out`` aside, and lets no
other arc move by more than 5 ps (``make spares-arc-targets``). Six pins
miss and stand in ``signoff/pending`` with their cause: ``cand_ready`` (+6.9
ps), ``dec_ready``, ``dec_valid``, ``reg_rdata[0]``, ``reg_rdata[8]`` and
``scan_in[2]``. The ``scan_out`` arcs of chains 2 and 15 follow the 1.1
flops at the end of those chains.

Timing checks
~~~~~~~~~~~~~

The checks of Using the timing views ran on the 1.2 layout in the second make
that ``make spares-own-checks`` starts (run 012), with the core clock range
and the hold by class of path end, which 1.1 left out. Every check passed,
and every bad case failed as intended. The delivered SDC gives the project's
worst slack to 0.00 ps in both modes at SS and FF (setup +23.7 ps ``func``
SS in flat timing), with the same 2,301 and 2,303 constraint lines. The
Liberty views agree with flat timing of the 1.2 netlist within 2.5 ps in
every port group:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup / hold, netlist / Liberty (ps)
     - FF setup / hold, netlist / Liberty (ps)
   * - ``cand_``
     - 116.0 / 113.6, 94.4 / 92.6
     - 304.1 / 301.6, 40.2 / 38.3
   * - ``dec_``
     - 75.6 / 76.8, 68.1 / 69.4
     - 243.6 / 245.0, 32.0 / 33.5
   * - ``reg_``
     - 1,886.6 / 1,886.0, 84.0 / 83.6
     - 2,032.3 / 2,031.8, 33.7 / 33.3
   * - ``scan_``
     - 331.6 / 329.6, 77.3 / 76.8
     - 458.2 / 456.0, 34.4 / 34.0

In flat timing the latest insertion of ``core_clk`` is 255.6 ps at SS and
149.8 ps at FF, as in 1.0 (255.5 and 149.7 ps; 1.1 278.8 and 163.5 ps), and
that of ``cfg_clk`` 83.2 and 49.3 ps. The clock check (``make clock-skew``,
with a limit of 30 ps on ``core_clk`` skew at the flops for 1.2) gives:

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Flops: min / mean / max (ps)
     - Skew among the flops (ps)
     - Port registers from the mean (ps)
   * - ``core_clk`` SS
     - 219.1 / 232.6 / 246.5
     - 27.4
     - within 13.9
   * - ``core_clk`` FF
     - 125.7 / 135.2 / 146.6
     - 20.9
     - within 9.8
   * - ``cfg_clk`` SS
     - 75.1 / 77.7 / 79.9
     - 4.9
     - within 2.6
   * - ``cfg_clk`` FF
     - 44.2 / 45.9 / 47.6
     - 3.4
     - within 1.7

Behind an encoder core's clock tree (``make core-clock``, every point of the
range at both corners and in both modes) the worst hold is +6.72 ps (flop to
flop, point x4, FF), as in 1.0. Hold by class of path end is given in the
README.

Outline and pins
----------------

The block is 177.876 x 148.230 um (26,366.6 um2), with its origin at the
lower left corner. Its core sits 1.08 um inside the outline on every side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - ``cand_valid``, ``cand_header``, ``cand_data``, ``cand_ready``,
       over the middle three fifths of the edge in bit order
     - M4 and M6 in turn, 0.18 um apart
   * - east
     - ``dec_valid``, ``dec_ready``, ``dec_data``
     - M4 and M6
   * - south
     - ``reg_*``, ``scan_*``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_clk``,
       and ``core_clk`` within 2 um of the centre
     - M5 and M7
   * - north
     - none
     - 

The LEF abstract blocks M1 to M9 over the whole outline, so the top must not
route across the block. M8 and M9 carry the block's own grid. ``VDD`` and
``VSS`` are pins on M9, eight straps each, 1.6 um wide on a 21.6 um pitch,
running north to south over the full height, and the top's grid connects to
them from above. The top should keep its own cells 2 um clear of the west,
east and south edges, so that the router can reach the edge pins.

Supply
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - supply
     - 0.7 V nominal at TT, 0.63 V at SS, 0.77 V at FF
   * - power at TT with workload activity
     - 101.7 mW, of which 6.9 mW is drawn by the standard cells and 94.9 mW
       by the macros (52.9 mW by their typical views and the 42.0 mW of
       stated figures that sign-off adds to them)
   * - mean current at TT
     - 145 mA
   * - static IR drop inside the block, from the M9 pins
     - 2.03% (14.2 mV) on ``VDD`` and 1.94% (13.6 mV) on ``VSS``, worst at bank 2 (limit 3%)

The drops of the levels add, so the top's grid must hold its own drop to what
the chip's budget leaves after the block's share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Period
   * - ``core_clk``
     - core clock
     - 941 ps, 10 ns in shift
   * - ``cfg_clk``
     - register port clock, asynchronous to ``core_clk``
     - 4 ns, 10 ns in shift

Insertion from the clock pin to the registers, with the clock driven by
``BUFx4_ASAP7_75t_R`` (``make clock-skew``, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Flops: min / mean / max (ps)
     - Skew among the flops (ps)
     - Port registers from the mean (ps)
   * - ``core_clk`` SS
     - 219.1 / 232.4 / 246.3
     - 27.2
     - within 9.6
   * - ``core_clk`` FF
     - 125.6 / 135.1 / 146.6
     - 21.0
     - within 6.9
   * - ``cfg_clk`` SS
     - 72.8 / 75.5 / 78.0
     - 5.1
     - within 2.6
   * - ``cfg_clk`` FF
     - 43.0 / 44.6 / 46.0
     - 3.0
     - within 1.6

The block is signed off for clocks driven by an encoder core's own tree. The
core clock check (``make core-clock``) times the block flat behind a root
``BUFx16f``, a branch ``BUFx12f`` and a leaf from ``BUFx16f`` to ``BUFx4``.
Over that range the slew at the clock pins is 40 to 110 ps at SS and 34 to 57
ps at FF, and the tree ahead of the pins adds 150 to 205 ps of insertion at SS
and 105 to 126 ps at FF. Every hold end inside the block and at its ports is
positive there, with at least 6.7 ps at FF and 13.0 ps at SS. The timer gives
the budgets' reference register and the capturing flops no common path, so
the derates act on the insertion ahead of the pins and take about a tenth of
it off input hold. The layout therefore pads every input for hold 18 ps beyond
its budget. A slower clock pin, or a tree that adds more insertion, needs a
new timing run.

Port budgets
------------

The block meets the budgets below. They count from the mean arrival of the
clock at the block's own registers, and the Liberty views carry the block's
insertion delay. The block assumes that every input, clocks included, is
driven by ``BUFx4_ASAP7_75t_R`` and that every output drives 4 fF. A weaker
driver or a larger load uses up the block's margin and needs a new timing run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time used outside the block (max)
     - Min
   * - ``cand_valid``, ``cand_header``, ``cand_data``, ``cand_ready``
     - ``core_clk``
     - 375 ps
     - 0
   * - ``dec_valid``, ``dec_ready``, ``dec_data``
     - ``core_clk``
     - 470 ps
     - 0
   * - ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - ``cfg_clk``
     - 1.8 ns
     - 0
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, and every port
       in shift
     - 
     - 30% of the period
     - 0

The candidate budget assumes that mode decision abuts the west edge. The
decision budget allows for the entropy coder across the core. ``cand_ready``
and ``dec_valid`` come from flops and do not depend on the same cycle's
inputs.

Reset and programming
---------------------

Both resets may be asserted asynchronously, and either may be asserted alone.
Each is released through a synchroniser and two further flops on its own
clock, so both clocks must run while a reset is low. ``core_rst_n`` must stay
low for at least 32 ``core_clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles. The block acts on a reset at most three clock edges after
the input falls and leaves it at the fourth to sixth edge after the input
rises. No port accepts a transfer while the logic behind it is in reset.

A core reset clears STATUS and returns the masks to 0x3FF, but it never writes
the RATE table, whose contents are undefined after power-up. Before the first
superblock, the RATE table (0x000 to 0x09F) must therefore be written in full
through the register port, and the masks (0x100 to 0x103) written where a
size's partitions are to be limited. Each access is a four-phase handshake on
``cfg_clk``. RATE and MASK writes may also be made while superblocks stream.
The block holds such a write until no superblock is merging, and it holds the
next header meanwhile. The outcome of each reset alone, and of requests that
meet a reset, is given in Interface.

Scan
----

The block has sixteen scan chains on ``scan_in`` and ``scan_out``. Chains 0
to 14 are clocked by ``core_clk`` and chain 15 holds the ``cfg_clk`` domain
alone. Shift runs at 100 MHz on both clocks. ``scan_en`` selects shift and
also opens every clock gate in the block. ``scan_mode`` is held high in test
and makes the reset inputs act directly, without their synchronisers. In
functional mode both are held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 13
     - ``core_clk``
     - 552
   * - 14
     - ``core_clk``
     - 545
   * - 15
     - ``cfg_clk``
     - 44

The scan flop has only an inverted output, so each chain inverts once per
flop and chain 14, with an odd count, delivers the inverse of what was shifted
in. The chain lengths are traced in the routed netlist and every chain is
shifted through in simulation (``make scan-sim``).

Outside the interface
---------------------

The block is specified and verified only for the following being excluded.

- ``scan_mode`` or ``scan_en`` high in functional operation. A scan shift
  overwrites the block's state, so a core reset must follow test before the
  first superblock.
- ``scan_en`` rising while a superblock is in flight.
- A valid dropped, or its data changed, before the transfer on either
  ``core_clk`` port, other than when ``core_rst_n`` falls. A core reset in
  mid-traffic drops the beat of a sender that is reset with the block.
- ``reg_addr``, ``reg_we`` or ``reg_wdata`` changing while ``reg_req`` is
  high, or ``reg_req`` rising again before ``reg_ack`` has fallen.
- A reset pulse shorter than its minimum width, or a reset with its clock
  stopped.
- Clock pin slew or insertion outside the range above, or port drivers and
  loads weaker than those of the budgets.

Estimates and open items
------------------------

The SRAM macros (``fakeregfile_128x64`` and ``fakeram7_256x256``) have a
typical Liberty view only (0.7 V, 25 C). They are timed at every corner with
that view and a 10% derate, so every path through a macro pin is an estimate,
and the block's SS and FF views inherit this. The macro power is what each
macro's typical view draws at the workload's activity, with the
specification's figure for that macro added by sign-off. Every macro is
therefore counted twice over and neither part is characterised, so the power
and the IR drop that rests on it are upper estimates. The kit's LEFs hold no
antenna rules, so no antenna check or repair has run. The outline is frozen
with the RTL and does not grow.

The following weaknesses are known and listed:

- Mutant 107 (``rtl/pse_merge_lane.sv:180``, ``late[12]`` stuck at 1 in lane
  1) survives the bench. It captures the same value one cycle later in every
  case the interface allows (run 006).
- The comparison of the routed netlist with the RTL leaves 1,125 of 26,890
  compare points to 20,000 cycles of random simulation.
- The DRC deck runs on 54 of the die's 270 windows (on the 1.2 layout twelve
  draws read 190 windows, all clean; ``runs/013-drc-windows.txt`` lists the
  other 80), and the kit has no LVS deck, so sign-off traces metal and vias to the cell pins without extracting
  devices.

Release 1.3
-----------

Release 1.3 adds the sticky decision-stall bit at STATUS bit 5
(``interface.rst``). It is made in metal and vias alone on the 1.2 spare
cells: no cell is added, removed, moved or resized, filler included, and the
pins, outline and abstract are those of 1.0. ``views/pse.lef`` serves all
four releases, and ``make stall-lef-check`` holds the 1.3 abstract to it
byte for byte.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2
     - Release 1.3
   * - Liberty, SS
     - ``views/pse_ss_1.2.lib``
     - ``views/pse_ss_1.3.lib``
   * - Liberty, FF
     - ``views/pse_ff_1.2.lib``
     - ``views/pse_ff_1.3.lib``

``make stall-views`` writes the views of 1.3 into ``build/stall/views/``
from ``build/stall/flow/6_2_final.odb``, one corner a session, and the
Liberty views in ``views/`` are copies of those files.

Masks
~~~~~

``make stall-masks`` compares the 1.2 and 1.3 GDS layer by layer. The
change's wires lie on M1 to M4 and V1 to V3:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, 1.2 / 1.3
     - Mask
   * - M1
     - 1,362,923 / 1,362,934
     - unchanged: the 11 new shapes lie inside existing M1
   * - V1
     - 1,952,584 / 1,952,595
     - new
   * - M2
     - 773,036 / 773,255
     - new
   * - V2
     - 273,874 / 274,004
     - new
   * - M3
     - 554,457 / 554,904
     - new
   * - V3
     - 105,168 / 105,334
     - new
   * - M4
     - 239,889 / 240,142
     - new

V0 and every layer from V4 up are unchanged, so the masks made again are V1,
M2, V2, M3, V3 and M4.

Scan
~~~~

The new register is the spare flop ``spare_g06_sdf_0`` in chain 2, between
``done_count[8]`` and ``done_count[15]``. Chain 2 holds 585 flops (584 in
1.1 and 1.2); the other chains keep their lengths (chain 14 545, chain 15
60, the others 552). The scan flop's output inverts, so ``scan_out[2]`` now
gives the inverse of the bit shifted in at ``scan_in[2]``, where 1.2 gave it
true. 81 spare flops stay off the chains.

Spare cells
~~~~~~~~~~~

The change uses 11 spares in four groups, and every input of each is used:

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - g02
     - INVx4 (2), NAND2x1 (2)
     - 12, with both flops, the gate, AOI22, OAI22, XOR2, both NOR2 and both
       BUFx4
   * - g06
     - SDFHx1, OAI22x1, INVx4
     - 13, with one flop, one INVx4 and the gate
   * - g08
     - BUFx4 (2)
     - 14
   * - g19
     - BUFx4 (2)
     - 14
   * - the other 37 groups
     - none
     - 16 each

645 spares stay unused, each group with its own tie-low cell and unused
tie-high cell. Group g02 has no INVx4 or NAND2x1 left, g06 no OAI22x1, and
g08 and g19 no BUFx4. 61,593 of the 1,047,160 sites (5.9%) then lie more
than 25 um from a group with an unused cell of every kind, at most 44.3 um
(``make stall-spare-cells``); each of them still has a group within 25 um
with every kind but the one used up.

Liberty arcs
~~~~~~~~~~~~

``make stall-liberty-compare`` compares the 1.3 views with those of 1.2 and
of 1.0 and writes the reports to
``build/stall/views/liberty_changes_CORNER_RELEASE.txt``. No pin, arc or pin
capacitance changes against 1.2. The arcs that moved by more than 1 ps
against 1.2, as the largest change among their tables, are:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - insertion, max
     - +1.6
     - +1.2
   * - ``dec_ready``
     - setup / hold to ``core_clk``
     - within 1 / -2.3
     - +1.6 / -1.2
   * - ``dec_valid``
     - ``core_clk`` to output
     - +3.9
     - +2.7
   * - ``reg_ack``
     - ``cfg_clk`` to output
     - +2.3
     - within 1
   * - ``reg_rdata[11]``, ``[12]``
     - output transition
     - +1.1, +1.8
     - within 1
   * - ``reg_rdata[19]``
     - ``cfg_clk`` to output
     - +1.2
     - within 1
   * - ``scan_out[2]``
     - ``core_clk`` to output
     - +4.5
     - +2.2

Every arc of the 1.3 views lies within 5 ps of 1.2's (``make
stall-arc-targets``). ``dec_valid`` moves with the buffer that takes the
valid level ahead of its port buffer, and ``scan_out[2]`` with the leaf
``clkfix_clk_3``, which clocks the last flop of chain 2 and gains the new
register. The latest ``core_clk`` insertion of the SS view grows by 1.6 ps.

Release 2.0
-----------

Release 2.0 is the 1.1875 GHz grade of the block: the function of release
1.3, laid out again for ``core_clk`` at 842 ps in the released outline and
with the released pins. ``cfg_clk`` stays at 4 ns, and scan shift at 10 ns.
The port budgets are those of the base grade, in time, so the block drops
into the place of the base grade with nothing changed at its pins.
``views/pse.lef`` serves both grades, and ``make fast-lef-check`` holds the
2.0 abstract to it byte for byte. ``make fast-views`` writes the views into
``build/fast/views/`` from ``build/fast/flow/6_2_final.odb``, one corner a
session, with the delivered SDC of each mode at 842 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
     - Release 2.0
   * - Liberty, SS
     - ``views/pse_ss_1.3.lib``
     - ``views/pse_ss_2.0.lib``
   * - Liberty, FF
     - ``views/pse_ff_1.3.lib``
     - ``views/pse_ff_2.0.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 2.0 and the project's
checks on the same layout (run 017).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - ``core_clk`` period
     - 941 ps
     - 842 ps
   * - ``core_clk`` minimum period of the SS view
     - 917.3 ps
     - 824.6 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 187.6 / 231.7 ps
     - 171.9 / 209.9 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 113.1 / 141.3 ps
     - 104.6 / 132.8 ps
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 29.1 / 20.8 ps
     - 26.0 / 22.9 ps
   * - ``core_clk`` pin capacitance, SS
     - 11.46 fF
     - 12.64 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 4.62 fF
     - 2.79 fF
   * - power at TT with workload activity
     - 101.7 mW
     - 113.8 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 2.27% / 2.17%
   * - SLVT share of cells
     - 11.7%
     - 16.5% (9,038 of 54,751)
   * - scan chains 0 to 13 / 14 / 15
     - 552 (chain 2 585) / 545 / 60 flops
     - 554 / 550 / 60 flops
   * - spare cells
     - 656 in 41 groups, 11 in use
     - 656 in 41 groups, none in use

Of the 113.8 mW, 7.4 mW is drawn by the standard cells (2.65 mW by the clock
tree and clock gates), 58.9 mW by the macros' typical views at the workload's
activity, and 47.4 mW is the stated macro power that sign-off adds, scaled
with the clock to 10.1 mW for each ``fakeram7_256x256`` and 3.4 mW for each
``fakeregfile_128x64``. The mean current at TT is 162 mA.

Liberty arcs
~~~~~~~~~~~~

``make fast-liberty-compare`` compares the 2.0 views with those of 1.3 and
writes ``build/fast/checks/liberty/liberty_changes_CORNER_1.3.txt``. No pin
or arc is added or removed, and 364 pins change capacitance by more than
0.1 fF (all within 1.4 fF, but ``core_clk`` and ``cfg_clk`` as in the table
above). The layout is new, so most arcs move: 3,132 tables at SS and 3,091
at FF by more than 1 ps, 1,885 and 1,872 of them to smaller values. The
moves that matter to the top, at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arc
     - 1.3 to 2.0, SS (ps)
   * - ``cand_ready``
     - ``core_clk`` to output, latest
     - 593.4 to 459.3
   * - ``dec_valid``
     - ``core_clk`` to output, latest
     - 500.8 to 419.4
   * - ``dec_data``
     - ``core_clk`` to output
     - -53.6 to +18.4 per pin
   * - ``dec_ready``
     - setup / hold
     - 153.9 to 99.9 / 90.6 to 56.6
   * - ``cand_data``, ``cand_valid``, ``cand_header``
     - setup / hold
     - -12.2 to +77.5 / -58.4 to +3.8 per pin
   * - ``reg_rdata``
     - ``cfg_clk`` to output
     - -148.3 to +44.8 per pin
   * - ``reg_rdata``
     - output transition
     - at most 129.7 (``reg_rdata[27]``)
   * - ``scan_out``
     - output transition
     - at most 248.5 (``scan_out[12]``)

The largest setup requirement of a candidate input is now 65.3 ps
(``cand_data[111]``), inside the 375 ps budget. Some read data and scan
outputs are driven by an inverter or hold buffer at the register port or
the chain's last flop, so their transitions into 4 fF grew to at most
129.7 ps on ``reg_rdata`` and 248.5 ps on ``scan_out`` at SS, which the
register port's 1.8 ns budget and the 10 ns shift period take easily.

Scan
~~~~

The chains are stitched again by location. Chains 0 to 13 hold 554 flops,
chain 14 holds 550 and chain 15 (``cfg_clk``) 60, and every chain has an
even length, so each ``scan_out`` gives the bit shifted in at its
``scan_in`` true. The 82 spare flops stay off the chains. The test patterns
of 1.3 do not apply.

Spare cells
~~~~~~~~~~~

The 41 spare groups of the 1.2 rules (the same mix of 16 cells) are placed
with the design, after detailed placement, and fixed: 656 cells, every input
tied low by the group's own tie cell, every output open, every standard-cell
site within 22.8 um of a group (``make fast-spare-cells``). None is in use,
so the grade can take a change in metal and vias alone as 1.3 did.

Clock pins and hold
~~~~~~~~~~~~~~~~~~~

The 2.0 ``core_clk`` pin is 1.18 fF heavier than that of 1.3, because its
wire to the tree's root buffer is about 10 um longer. Behind the encoder
cores' trees that the base grade states (root ``BUFx16f``, branch
``BUFx12f``, leaf ``BUFx16f`` to ``BUFx4``), the slew at the 2.0 clock pins
is 45.1 to 110.5 ps at SS and 36.5 to 59.0 ps at FF, and the trees add 157 to
209 ps of insertion at SS. The grade is signed off over that range (``make
core-clock`` with the 2.0 constraints): every hold end is positive, with at
least 5.5 ps at FF (into the mode buffers' data pins) and 17.3 ps of setup at
SS. A clock pin slower than 110.5 ps at SS, or a tree that adds more
insertion, needs a new timing run.

What the integrator changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: the outline, pins, layers and abstract are those of the
base grade. The top takes the 2.0 Liberty views and delivered SDC, clocks
``core_clk`` at 842 ps, times its encoder core's clock pin against the range
above, and uses new scan patterns. The port budgets and the register port
are unchanged.

Release 1.4
-----------

Release 1.4 is the base grade with its macro clocks gated: the function of
release 1.3, with each of the 18 macro clock pins behind a clock gate of its
own that opens only in a cycle in which that port is accessed, laid out
again at 941 ps in the released outline and with the released pins. No
register, port, latency or cycle of the interface changes, and the block
drops into the place of the base grade with nothing changed at its pins.
``make power-lef-check`` holds the 1.4 abstract to ``views/pse.lef`` byte for
byte. ``make power-views`` writes the views into ``build/power/views/`` from
``build/power/flow/6_2_final.odb``, one corner a session, with the delivered
SDC of each mode at 941 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
     - Release 1.4
   * - Liberty, SS
     - ``views/pse_ss_1.3.lib``
     - ``views/pse_ss_1.4.lib``
   * - Liberty, FF
     - ``views/pse_ff_1.3.lib``
     - ``views/pse_ff_1.4.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 1.4 and the project's
checks on the same layout (run 020).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power at TT with workload activity
     - 101.7 mW
     - 56.5 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.03% / 1.94%
     - 1.03% / 0.91%
   * - ``core_clk`` minimum period of the SS view
     - 917.3 ps
     - 914.4 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 187.6 / 231.7 ps
     - 167.8 / 209.1 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 113.0 / 141.3 ps
     - 102.6 / 130.7 ps
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 29.1 / 20.8 ps
     - 22.3 / 16.7 ps
   * - macro clock pins against the flops' mean, SS
     - -3.9 to +10.6 ps
     - +3.6 to +16.3 ps
   * - ``core_clk`` pin capacitance, SS
     - 11.46 fF
     - 8.86 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 4.62 fF
     - 5.14 fF
   * - SLVT share of cells
     - 11.7%
     - 9.5% (5,189 of 54,636)
   * - scan chains 0 to 13 / 14 / 15
     - 552 (chain 2 585) / 545 / 60 flops
     - 554 / 550 / 60 flops
   * - spare cells
     - 656 in 41 groups, 11 in use
     - 656 in 41 groups, none in use

Power by part at TT over the workload run, from sign-off's power run:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - standard cells
     - 6.86
     - 6.76
   * - cost banks' typical views (8)
     - 46.87
     - 6.14
   * - mode-record buffers' typical views (2)
     - 6.01
     - 1.62
   * - stated macro power added by sign-off
     - 42.00
     - 42.00
   * - total
     - 101.74
     - 56.51

The macros' views charge their clock energy on every edge at a clock pin,
so the views' power follows the access duty of each pin: in the workload run
a bank's read port is enabled in 10.4% to 10.6% of the cycles, its write
port in 11.4% to 11.7% and each mode buffer in 23.2% (``make gating-duty``).
A top whose traffic accesses the banks more often draws more, up to
2.86 mW a pin at a duty of 1, and the stated 42 mW does not change with the
activity. The mean current at TT is 81 mA.

Liberty arcs
~~~~~~~~~~~~

``make power-liberty-compare`` compares the 1.4 views with those of 1.3 and
writes ``build/power/checks/liberty/liberty_changes_CORNER_1.3.txt``. No pin
or arc is added or removed, and 407 pins at SS (413 at FF) change
capacitance by more than 0.1 fF. The layout is new, so most arcs move: 3,182
tables at SS and 3,140 at FF by more than 1 ps. The moves that matter to the
top, at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arc
     - 1.3 to 1.4, SS (ps)
   * - ``cand_ready``
     - ``core_clk`` to output, latest
     - 593.4 to 504.5
   * - ``dec_valid``
     - ``core_clk`` to output, latest
     - 500.8 to 513.1
   * - ``dec_data``
     - ``core_clk`` to output
     - -57.9 to -15.8 per pin
   * - ``dec_ready``
     - setup / hold
     - 153.9 to 193.5 / 91.6 to 23.7
   * - ``cand_data``, ``cand_valid``, ``cand_header``
     - setup / hold
     - -9.4 to +84.4 / -71.7 to +3.9 per pin
   * - ``reg_rdata``
     - ``cfg_clk`` to output
     - -126.3 to +175.9 per pin (``reg_rdata[6]`` 195.8 to 371.7)
   * - ``cfg_clk``
     - insertion, min / max
     - 63.0 / 75.6 to 90.3 / 106.6
   * - every output
     - transition, worst of each port group
     - within the worst of 1.3 (``make power-output-transitions``)

Every setup and hold arc stays inside its port budget, which the sign-off
run checks. The largest setup requirement of a candidate input is 217.7 ps
(``cand_header``), and ``reg_rdata[6]`` is the latest register output at
371.7 ps after ``cfg_clk``, against the register port's 1.8 ns budget. The
worst output transitions at SS are 21.4 ps on ``cand_ready``, 96.7 ps on the
decision port, 107.9 ps on the register port and 246.6 ps on ``scan_out``,
against 29.8, 125.0, 153.1 and 268.6 ps in 1.3.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

Each bank's ``rclk`` is gated by its read enable and its ``wclk`` by its
write enable, and each mode buffer's ``clk`` by its chip enable, through one
``ICGx1_ASAP7_75t_L`` and a clock buffer a pin. The gates' test enable is
``scan_en``, so every gate is open while shifting and the macros are clocked
in every shift cycle as in 1.3. The macro models act only at a clock edge
with the port enabled, so the function at the pins is that of 1.3
(``make gating-check`` shows on the routed netlist that each pin has an edge
in exactly the cycles whose enable is set). Timing views and constraints
need no change for the gates: they lie inside the block, and their enables
are timed there against the gates' own clock.

Scan
~~~~

The chains are stitched again by location. Chains 0 to 13 hold 554 flops,
chain 14 holds 550 and chain 15 (``cfg_clk``) 60, every ``scan_out`` gives
the bit shifted in at its ``scan_in`` true, and the 82 spare flops stay off
the chains. The test patterns of 1.3 do not apply.

Spare cells
~~~~~~~~~~~

The 41 spare groups of the 1.2 rules are placed with the design after
detailed placement and fixed: 656 cells, every input tied low by the group's
own tie cell, every output open, every standard-cell site within 22.9 um of a
group (``make power-spare-cells``). None is in use.

Clock pins and hold
~~~~~~~~~~~~~~~~~~~

The 1.4 ``core_clk`` pin is 2.6 fF lighter than that of 1.3. Behind the
encoder cores' trees that the base grade states, with the pin's missing load
put on each leaf, the slew at the 1.4 clock pins is 43.0 to 105.8 ps at SS,
and ``make core-clock`` at 941 ps finds every hold end positive, with at
least 8.77 ps at FF (flop to flop). The lighter pin gives any given tree a
faster edge than in 1.3, so the base grade's range of 40 to 110 ps holds.

What the integrator changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: the outline, pins, layers, abstract, clocks, port
budgets and register port are those of the base grade. The top takes the
1.4 Liberty views and delivered SDC, uses new scan patterns, and budgets the
block's supply for 56.5 mW at the workload's activity in place of 101.7 mW.

Release 2.1
-----------

Release 2.1 is the 1.1875 GHz grade with its macro clocks gated: the
function of release 1.4 laid out at 842 ps in the released outline and with
the released pins, in place of 2.0. No register, port, latency or cycle of
the interface changes, and the block drops into the place of 2.0 with
nothing changed at its pins. ``make fast-power-lef-check`` holds the 2.1
abstract to ``views/pse.lef`` byte for byte. ``make fast-power-views`` writes
the views into ``build/fast-power/views/`` from
``build/fast-power/flow/6_2_final.odb``, one corner a session, with the
delivered SDC of each mode at 842 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0
     - Release 2.1
   * - Liberty, SS
     - ``views/pse_ss_2.0.lib``
     - ``views/pse_ss_2.1.lib``
   * - Liberty, FF
     - ``views/pse_ff_2.0.lib``
     - ``views/pse_ff_2.1.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 2.1 and the project's
checks on the same layout (run 023).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.4
     - Release 2.1
   * - power at TT with workload activity
     - 113.8 mW
     - 56.5 mW
     - 62.8 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.27% / 2.17%
     - 1.03% / 0.91%
     - 0.99% / 0.97%
   * - ``core_clk`` minimum period of the SS view
     - 824.6 ps
     - 914.4 ps
     - 820.8 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 171.9 / 209.9 ps
     - 167.8 / 209.1 ps
     - 185.5 / 216.3 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 104.6 / 132.8 ps
     - 102.6 / 130.7 ps
     - 110.4 / 135.0 ps
   * - ``core_clk`` skew at the flops, SS / FF (``make clock-skew``)
     - 26.0 ps at SS
     - 22.3 / 16.7 ps
     - 18.8 / 16.8 ps
   * - macro clock pins against the flops' mean, SS
     - ungated
     - +3.6 to +16.3 ps
     - -2.0 to +7.1 ps
   * - ``core_clk`` pin capacitance, SS
     - 12.64 fF
     - 8.86 fF
     - 6.82 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 2.79 fF
     - 5.14 fF
     - 7.99 fF
   * - ``cfg_clk`` insertion of the SS view, max
     - 74.7 ps
     - 106.6 ps
     - 118.7 ps
   * - SLVT share of cells
     - 16.5%
     - 9.5%
     - 18.6% (10,243 of 55,101)
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 60 flops
     - 554 / 550 / 60 flops
     - 554 / 550 / 60 flops
   * - spare cells
     - 656 in 41 groups, none in use
     - 656 in 41 groups, none in use
     - 656 in 41 groups, none in use, within 22.6 um

Power by part at TT over the workload run, from sign-off's power run:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.0 (mW)
     - Release 1.4 (mW)
     - Release 2.1 (mW)
   * - standard cells
     - 7.43
     - 6.76
     - 7.35
   * - cost banks' typical views (8)
     - 52.24
     - 6.14
     - 6.34
   * - mode-record buffers' typical views (2)
     - 6.69
     - 1.62
     - 1.67
   * - stated macro power added by sign-off
     - 47.40
     - 42.00
     - 47.40
   * - total
     - 113.75
     - 56.51
     - 62.76

As in 1.4 the macros' views follow the access duty of each pin, and a top
whose traffic accesses the banks more often draws more, up to 3.2 mW a pin
at a duty of 1 at 842 ps. The stated 47.4 mW does not change with the
activity.

Liberty arcs
~~~~~~~~~~~~

``make fast-power-liberty-compare`` compares the 2.1 views with those of 2.0
and writes ``build/fast-power/checks/liberty/liberty_changes_CORNER_2.0.txt``.
No pin or arc is added or removed, and 323 pins at SS change capacitance by
more than 0.1 fF. The layout is new, so most arcs move: 3,160 tables at SS
and 3,025 at FF by more than 1 ps. The moves that matter to the top, at SS:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arc
     - 2.0 to 2.1, SS (ps)
   * - ``cand_ready``
     - ``core_clk`` to output, latest
     - 465.5 to 516.4
   * - ``dec_valid``
     - ``core_clk`` to output, latest
     - 425.5 to 419.1
   * - ``dec_data``
     - ``core_clk`` to output
     - -14.1 to +10.0 per pin
   * - ``dec_ready``
     - setup / hold
     - 103.5 to 88.6 / 62.4 to 75.6
   * - ``reg_rdata``
     - ``cfg_clk`` to output
     - up to +128.3 per pin (``reg_rdata[21]`` 210.7 to 339.0)
   * - ``cfg_clk``
     - insertion, max
     - 74.7 to 118.7
   * - every output
     - transition, worst of each port group
     - 20.9 to 30.0, within the worst of 1.3 (``make fast-power-output-transitions``)

Every setup and hold arc stays inside its port budget, which the sign-off
run checks. Every switching output is now driven by a port buffer of its own
(``BUFFER_EVERY_OUTPUT``), so the worst output transitions at SS are 20.9 ps
on ``cand_ready``, 25.0 ps on the decision port, 25.3 ps on the register port
and 30.0 ps on ``scan_out``, against 29.8, 125.0, 153.1 and 268.6 ps in 1.3
and up to 248.5 ps in 2.0. The register port's outputs leave later on
``cfg_clk``, whose tree is longer than in 2.0, and stay inside the register
port's budget, which the sign-off run checks.

Clock pins and hold
~~~~~~~~~~~~~~~~~~~

The 2.1 ``core_clk`` pin loads 6.82 fF at SS, within 1.3's 11.46 fF, and its
``cfg_clk`` pin 7.99 fF against 4.62 fF. Behind the encoder cores' trees
that the base grade states, with each pin's difference to 1.3's put on each
leaf, the slew at the 2.1 ``core_clk`` pin is 42.7 to 105.3 ps at SS, and
``make core-clock`` at 842 ps finds every hold end positive, with at least
8.21 ps at FF (into the mode buffers). The 2.1 grade is therefore signed off
over the base grade's range of 40 to 110 ps, which 2.0 (45 to 111 ps) did
not reach.

What the integrator changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: the outline, pins, layers, abstract, clocks, port
budgets and register port are those of 2.0. The top takes the 2.1 Liberty
views and delivered SDC, uses new scan patterns, and budgets the block's
supply for 62.8 mW at the workload's activity in place of 113.8 mW.

Release 1.5
-----------

Release 1.5 is the base grade with the register port mended for requests
that meet a core reset: the function of release 1.4, with the cfg side of
the register port seeing the core reset through a reset synchroniser of
``core_rst_n`` on ``cfg_clk``. Requests that meet a core reset now follow
Interface (``interface.rst``), Resets, Requests across a reset. No other
register, port, latency or cycle changes. It is laid
out again at 941 ps in the released outline and with the released pins, and
drops into the place of 1.4 with nothing changed at its pins.
``make reg-lef-check`` holds the 1.5 abstract to ``views/pse.lef`` byte for
byte. ``make reg-views`` writes the views into ``build/reg/views/`` from
``build/reg/flow/6_2_final.odb``, one corner a session, with the delivered
SDC of each mode at 941 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4
     - Release 1.5
   * - Liberty, SS
     - ``views/pse_ss_1.4.lib``
     - ``views/pse_ss_1.5.lib``
   * - Liberty, FF
     - ``views/pse_ff_1.4.lib``
     - ``views/pse_ff_1.5.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 1.5 and the project's
checks on the same layout (run 025).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - power at TT with workload activity
     - 56.5 mW
     - 57.2 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.03% / 0.91%
     - 0.94% / 0.93%
   * - ``core_clk`` minimum period of the SS view
     - 914.4 ps
     - 918.2 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 167.8 / 209.1 ps
     - 193.1 / 226.2 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 102.6 / 130.7 ps
     - 116.0 / 139.0 ps
   * - ``cfg_clk`` insertion of the SS view, max, rising edge
     - 100.1 ps
     - 102.0 ps
   * - ``core_clk`` pin capacitance, SS
     - 8.86 fF
     - 10.36 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 5.14 fF
     - 7.46 fF
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 60 flops
     - 554 / 550 / 62 flops

Liberty arcs
~~~~~~~~~~~~

``make reg-liberty-compare`` compares the 1.5 views with those of 1.4 and
writes ``build/reg/checks/liberty/liberty_changes_CORNER_1.4.txt``. No pin is
added or removed and no arc removed. Two arcs are added, at both corners:
the recovery and removal of ``core_rst_n`` against ``cfg_clk`` (SS: setup
98.6 ps, hold -49.4 ps), because ``core_rst_n`` now also clears a reset
synchroniser on ``cfg_clk``. The reset stays asynchronous to both clocks:
the delivered SDC bounds it into the synchronisers' clears by one
``core_clk`` period, as before, and the top needs no new constraint. The
comparison takes exactly these two from ``eco/reg/liberty_added.txt`` and
fails on any other arc added. The layout is new, so most arcs move (2,990
tables at SS by more than 1 ps), each within its port budget, which the
sign-off run checks. The worst output transitions at SS are 22.0 ps on
``cand_ready``, 79.3 ps on the decision port, 137.0 ps on the register port
and 221.5 ps on ``scan_out``, within 1.3's worst of each group.

Clock pins and hold
~~~~~~~~~~~~~~~~~~~

The 1.5 ``core_clk`` pin loads 10.36 fF at SS, within 1.3's 11.46 fF, and
its ``cfg_clk`` pin 7.46 fF. The core clock check's points are made from the
1.5 SS view, each leaf carrying the difference to 1.3's pins, and at 941 ps
the sweep gives 42.9 to 105.4 ps at the ``core_clk`` pin at SS with every
hold end positive, at least 8.40 ps at FF (flop to flop). The base grade's
range of 40 to 110 ps holds.

What the integrator changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: the outline, pins, layers, abstract, clocks, port
budgets and register port are those of the base grade. The top takes the
1.5 Liberty views and delivered SDC and uses new scan patterns (chain 15 now
holds 62 flops). The requester follows Interface, Resets, Requests across a
reset.

Release 2.2
-----------

Release 2.2 is the 1.1875 GHz grade with the register port mended: the
function of release 1.5, laid out at 842 ps by the 2.1 stages and settings
in the released outline and with the released pins, in place of 2.1.
``make fast-reg-lef-check`` holds the 2.2 abstract to ``views/pse.lef`` byte
for byte. ``make fast-reg-views`` writes the views into
``build/fast-reg/views/`` from ``build/fast-reg/flow/6_2_final.odb``, one
corner a session, with the delivered SDC of each mode at 842 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1
     - Release 2.2
   * - Liberty, SS
     - ``views/pse_ss_2.1.lib``
     - ``views/pse_ss_2.2.lib``
   * - Liberty, FF
     - ``views/pse_ff_2.1.lib``
     - ``views/pse_ff_2.2.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 2.2 and the project's
checks on the same layout (run 025).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - power at TT with workload activity
     - 62.8 mW
     - 63.6 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.99% / 0.97%
     - 1.05% / 0.94%
   * - ``core_clk`` minimum period of the SS view
     - 820.8 ps
     - 805.2 ps
   * - ``core_clk`` insertion of the SS view, min / max
     - 185.5 / 216.3 ps
     - 233.2 / 262.8 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 110.4 / 135.0 ps
     - 132.0 / 162.2 ps
   * - ``cfg_clk`` insertion of the SS view, max, rising edge
     - 118.7 ps
     - 114.7 ps
   * - ``core_clk`` pin capacitance, SS
     - 6.82 fF
     - 2.74 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 7.99 fF
     - 7.35 fF
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 60 flops
     - 554 / 550 / 62 flops

Liberty arcs
~~~~~~~~~~~~

``make fast-reg-liberty-compare`` compares the 2.2 views with those of 2.1.
As in 1.5, no pin is added or removed and no arc removed, and the two arcs
of ``core_rst_n`` against ``cfg_clk`` are added. Most arcs move (2,721
tables at SS by more than 1 ps), each within its port budget. The largest
move is ``scan_out[6]``'s clock-to-output, 395.7 to 564.3 ps at SS, inside
the scan budget. Every switching output keeps its own port buffer, and the
worst output transitions at SS are 22.5 ps on ``cand_ready``, 30.1 ps on the
decision port, 25.1 ps on the register port and 25.8 ps on ``scan_out``.

Clock pins and hold
~~~~~~~~~~~~~~~~~~~

The 2.2 ``core_clk`` pin loads 2.74 fF at SS against 6.82 fF in 2.1, so each
leaf of the core clock points carries 8.72 fF more on ``core_clk`` (and
2.73 fF less on ``cfg_clk``) to give the core's trees 1.3's pins. At 842 ps
the sweep gives 42.3 to 105.2 ps at the ``core_clk`` pin at SS, and every
hold end is positive, at least 8.70 ps at FF (flop to flop). The 40 to
110 ps range holds.

What the integrator changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins: the outline, pins, layers, abstract, clocks, port
budgets and register port are those of 2.1. The top takes the 2.2 Liberty
views and delivered SDC and uses new scan patterns (chain 15 now holds 62
flops).

Release 1.6
-----------

Release 1.6 is release 1.5 with header admission also held from the cfg
side while a RATE or MASK write is requested and not yet passed to the core
side, so that such a write raised while an earlier request is still being
finished follows the held-write rule of Interface (``interface.rst``),
Register map. No register, port, latency or cycle changes, and the timing
of the register port's handshake is that of 1.5. It is laid out again at
941 ps in the released outline and with the released pins, and drops into
the place of 1.5 with nothing changed at its pins. ``make admit-lef-check``
holds the 1.6 abstract to ``views/pse.lef`` byte for byte, and ``make
admit-views`` writes the views into ``build/admit/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5
     - Release 1.6
   * - Liberty, SS
     - ``views/pse_ss_1.5.lib``
     - ``views/pse_ss_1.6.lib``
   * - Liberty, FF
     - ``views/pse_ff_1.5.lib``
     - ``views/pse_ff_1.6.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 1.6 and the project's
checks on the same layout (run 027).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - power at TT with workload activity
     - 57.2 mW
     - 57.2 mW
   * - ``core_clk`` insertion of the SS view, min / max
     - 193.1 / 226.2 ps
     - 188.2 / 229.3 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 116.0 / 139.0 ps
     - 112.9 / 142.1 ps
   * - ``cfg_clk`` insertion of the SS view, max, rising edge
     - 102.0 ps
     - 115.2 ps
   * - ``core_clk`` pin capacitance, SS
     - 10.36 fF
     - 10.29 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 7.46 fF
     - 4.94 fF
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 62 flops
     - 554 / 550 / 63 flops

``make admit-liberty-compare`` compares the 1.6 views with those of 1.5. No
pin or arc is added or removed. The layout is new, so most arcs move, each
within its port budget, which the sign-off run checks. The setup of
``reg_req``, ``reg_we`` and ``reg_addr`` against ``cfg_clk`` grows from at
most 74 ps to at most 172 ps at SS, because these inputs now also reach the
header hold level's flop through the address decode. The delivered SDC
gives them 1,800 ps outside the block in the 4 ns period, so the top needs
no new constraint. The recovery and removal of ``core_rst_n`` against
``cfg_clk`` move (SS: -74.8 and +106.4 ps), and the reset stays
asynchronous to that clock, bounded by the delivered SDC as before. Every
switching
output now has its own port buffer, and the worst output transitions at SS
are 26.7 ps on ``cand_ready``, 28.5 ps on the decision port, 25.4 ps on the
register port and 27.2 ps on ``scan_out``. The ``core_clk`` root buffer is
kept within 60 um of the pin, and the core clock check, with points made
from the 1.6 SS view, gives 42.9 to 105.4 ps at the ``core_clk`` pin at SS
with every hold end positive, at least 6.05 ps at FF. The base grade's
range of 40 to 110 ps holds.

Nothing changes at the pins. The top takes the 1.6 Liberty views and
delivered SDC and uses new scan patterns (chain 15 now holds 63 flops).

Release 2.3
-----------

Release 2.3 is the 1.1875 GHz grade with the function of release 1.6, laid
out at 842 ps by the 2.2 stages and settings with the ``core_clk`` root
buffer kept within 60 um of the pin, in the released outline and with the
released pins, in place of 2.2. ``make fast-admit-lef-check`` holds the 2.3
abstract to ``views/pse.lef`` byte for byte, and ``make fast-admit-views``
writes the views into ``build/fast-admit/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.2
     - Release 2.3
   * - Liberty, SS
     - ``views/pse_ss_2.2.lib``
     - ``views/pse_ss_2.3.lib``
   * - Liberty, FF
     - ``views/pse_ff_2.2.lib``
     - ``views/pse_ff_2.3.lib``
   * - abstract
     - ``views/pse.lef``
     - ``views/pse.lef``

The figures below come from the record sign-off of 2.3 and the project's
checks on the same layout (run 027).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - power at TT with workload activity
     - 63.6 mW
     - 63.5 mW
   * - ``core_clk`` insertion of the SS view, min / max
     - 233.2 / 262.8 ps
     - 203.4 / 234.8 ps
   * - ``core_clk`` insertion of the FF view, min / max
     - 132.0 / 162.2 ps
     - 116.9 / 145.7 ps
   * - ``cfg_clk`` insertion of the SS view, max, rising edge
     - 114.7 ps
     - 115.9 ps
   * - ``core_clk`` pin capacitance, SS
     - 2.74 fF
     - 9.94 fF
   * - ``cfg_clk`` pin capacitance, SS
     - 7.35 fF
     - 4.48 fF
   * - scan chains 0 to 13 / 14 / 15
     - 554 / 550 / 62 flops
     - 554 / 550 / 63 flops

``make fast-admit-liberty-compare`` compares the 2.3 views with those of
2.2. As in 1.6, no pin or arc is added or removed, and most arcs move, each
within its port budget. The setup of ``reg_req``, ``reg_we`` and
``reg_addr`` against ``cfg_clk`` grows to at most 193 ps at SS, for the
reason given for 1.6. The worst output transitions at SS are 21.4 ps on
``cand_ready``, 23.2 ps on the decision port, 24.8 ps on the register port
and 25.3 ps on ``scan_out``. The ``core_clk`` pin loads 9.94 fF, so each
leaf of the core clock points carries 1.52 fF more on ``core_clk``, and at
842 ps the sweep gives 42.9 to 105.4 ps at the ``core_clk`` pin at SS with
every hold end positive, at least 6.79 ps at FF (flop to flop). The 40 to
110 ps range holds.

Nothing changes at the pins. The top takes the 2.3 Liberty views and
delivered SDC and uses new scan patterns (chain 15 now holds 63 flops).
