Release 1.1 ECO: count of completed superblocks
================================================

Release 1.1 adds the count of completed superblocks to STATUS bits 31:16 as
an ECO on the routed 1.0 database before fill. This run is the first whole
sign-off of the ECO's configuration, ``signoff/pse-status.toml``, on the
final ECO layout, made with ``--record``, which added the ``pse-status`` rows
to ``runs/signoff.csv``. The ``pse`` rows of release 1.0 are unchanged.

::

   PASS  frozen       5 of 5 items passed, 409 s
   PASS  slack        45 of 45 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 838 s
   PASS  drc          3 of 3 items passed, 1695 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1793 s
           note: survivor 7 (all): .../eco/src/rtl/pse_reg_port.sv:242: bit 11 of 'clear ? 16'd0 : done_count' stuck at 0, in the logic of u_reg_port.done_count
           note: survivor 107 (control): .../eco/src/rtl/pse_merge_lane.sv:180: g_lane[1].u_lane.late[12] stuck at 1
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse-status: 30 passed; not applicable: antenna, levels, faults, record

Base
----

The ECO starts from ``build/flow/5_3_eco.odb``, which ``make`` rebuilds from
the unchanged 1.0 files. Its final DEF and netlist have the checksums of the
release run 009 (``make eco-base-check`` against ``eco/base.sha256``:
``5df7be6f...`` for ``final.def`` and ``b89e3f64...`` for ``final.v``), so
the base is the released layout. ``make eco-start`` writes the database as
``build/eco/start.def``, the start of the frozen check.

Change
------

The patched RTL was synthesized as the reference (44,032 cells).
``scripts/eco_netlist.py`` found 48 new registers and 16 changed outputs,
copied their fan-in into 153 new cells and 153 new nets, reused nine base
nets whose function random simulation showed to be the same (the STATUS
address decode, the clear term, the core reset and the parts of the
completion), and moved the inputs of the 16 port buffers of
``reg_rdata[31:16]`` from the tie net to the new logic. No base cell was
removed, so the frozen table has no ``except`` list.

The layout stages placed the new cells beside the pins they connect to with
every base cell locked, hung the new flops on the nearest leaves of their
clocks, added 12 buffers where a base net feeds new pins, one clock buffer
under the read data clock gate, and 26 repair buffers (21 for setup, 3 for
hold, 2 for slew), all new. The repair also remapped 13 of the 105 copied
gates into 28 new cells on the counter path, which
starts at the ``dec_ready`` input and missed setup by 30 ps with sizing and
buffering alone. Only new and changed nets were routed again.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Value
     - From
   * - cells added
     - 207 (limit 440)
     - ``frozen`` and ``make eco-cells``
   * - cells removed, resized, moved
     - 0, 0, 0
     - ``frozen`` and ``make eco-cells``
   * - nets routed again
     - 239 in the flow (207 new, 32 base nets with new pins); 399 nets
       whose wires differ from the start, as the ``frozen`` check counts them
     - ``reports/eco_changes.txt`` and ``frozen``
   * - scan chain 2 (``core_clk``)
     - 552 to 584 flops
     - ``reports/eco_changes.txt``, ``make scan-sim`` on the ECO netlist
   * - scan chain 15 (``cfg_clk``)
     - 44 to 60 flops
     - same

The routed ECO netlist is proved equal to the patched RTL by the
equivalence check (``make eco-equivalence``), and a copy with one new
inverter made a buffer is found unequal. The sign-off's ``equiv`` check
holds the same netlist against the reference netlist and passes.

Timing
------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.0 (run 009)
     - ECO (this run)
   * - setup ``func`` SS / TT / FF
     - +31.4 / +178.7 / +236.3
     - +31.4 / +177.0 / +234.7
   * - setup ``shift`` SS / TT / FF
     - +3,371.7 / +3,559.6 / +3,664.8
     - +3,356.2 / +3,549.1 / +3,657.4
   * - hold, both modes, SS / TT / FF
     - +15.0 / +10.6 / +6.1
     - +15.0 / +10.6 / +6.1

The worst paths are those of 1.0. On the new paths alone the flow gives
+65.8 ps of setup (the counter, SS) and +16.7 ps of hold (scan inputs, FF).

What moved
----------

The new ``core_rdata[31:16]`` flops sit on a new buffer under an ICGx4 clock
gate and are clocked about 30 ps after the other flops. Skew at the flops of
``core_clk`` rises from 27.2 to 49.5 ps at SS (``make clock-skew`` on the ECO;
the sign-off figure from 25.3 to 47.6 ps), and sign-off finds the port
registers within 14.8 ps of the mean (11.2 ps in 1.0, limit 47 ps). The core reset net, which now also resets
the counter, was routed again, and ten counter flops joined the clock leaf of
the reset stage, so ``cand_ready`` leaves 24.7 ps later at SS with 97.7 ps of
slack left against its budget. doc/integration.rst lists every Liberty arc
that moved.

The mutant check passes at 29 of 30 and 19 of 20. Survivor 7 holds bit 11 of
the count at 0, which a run sees only after 2,048 superblocks (about 700,000
cycles). No run of the bench fits that within its time limit, so the
survivor is listed, as is every stuck-at-0 fault on count bits 6 to 15: the
longest run ends with a count of 32.

Not run here: the DRC deck on windows other than its sample (seeds follow in
the release record), and the hold by class of path end and the encoder-core
clock range of ``make hold-classes`` and ``make core-clock``, which the ECO
checks leave out.
