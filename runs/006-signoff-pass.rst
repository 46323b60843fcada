Whole sign-off on the frozen RTL
================================

The level was rebuilt from an empty build folder (``make gds views``) at
commit 123588d, with the RTL of run 004b, the reset bypass in kit cells and
the outline frozen at 177.876 x 148.230 um. Synthesis gave 44,252 cells, and
the flow reached the final database with 53,533 cells, 0 overflow and 0
router violations. The whole sign-off was then run on a copy of the layout
with ``--record``:

::

   signoff run signoff/pse.toml -D flow=build/snap3 -j 8 --record --out build/signoff/full3

The global router's congestion reports were read for each of its rounds.
The first round left 8 horizontal edges at or over capacity and the second
3, all on the edges of banks 1, 2 and 6, where the banks' obstructions end
the horizontal tracks of the lower layers. The third round cleared them, so
the global route had no overflow.

::

   congestion-1.rpt: 8 edges at or over capacity
     x  70-80  y 100-110 um     3
     x 100-110 y  30-40  um     2
     x  90-100 y 110-120 um     2
     x 100-110 y  40-50  um     1
   congestion-2.rpt: 3 edges at or over capacity
     x 100-110 y  40-50  um     2
     x  90-100 y 110-120 um     1

Every group of the sign-off passed, and the run ended with the verdict
below. The figures
went into ``runs/signoff.csv``.

::

   PASS  slack        45 of 45 items passed, 740 s
   PASS  clocks       16 of 16 items passed, 1735 s
   PASS  electrical   13 of 13 items passed, 729 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  mutants      2 of 2 items passed, 1676 s
           note: survivor 107 (control): rtl/pse_merge_lane.sv:180: g_lane[1].u_lane.late[12] stuck at 1
   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS
     - +20.9
     - +3.6
   * - ``func``
     - TT
     - +169.8
     - +4.5
   * - ``func``
     - FF
     - +230.1
     - +3.9
   * - ``shift``
     - SS
     - +3,469
     - +3.6
   * - ``shift``
     - TT
     - +3,624
     - +4.5
   * - ``shift``
     - FF
     - +3,711
     - +3.9

The worst setup path runs from a late record register to a VERT_4 sum in
lane 0. The worst hold end in every case is ``scan_in[1]`` into the first
flop of its chain, where the port's minimum delay of 0 meets the scan input.

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop
     - 2.03% on ``VDD``, 1.94% on ``VSS`` (at most 3%), at bank 2
   * - power at TT, workload activity
     - 101.6 mW, of which 94.9 mW the macros' stated figures
   * - clock arrival at the flops, SS
     - 233.8 ps, skew 26.1 ps, port registers within 11.7 ps of the mean
   * - clock pin slew at TT
     - 26.0 ps (at most 60)
   * - coverage of the RTL by the bench
     - 100% of lines, 100% of branches
   * - mutants caught
     - 30 of 30, and 19 of 20 in control logic
   * - DRC
     - 0 violations; 36,889 markers in 14 rules that stock blocks break too,
       which sign-off does not judge
   * - wire length
     - 545,908 um on M2 to M7

The project's own checks then ran on the routed netlist and database
(``make reset-x reset-x-bad scan-sim scan-sim-bad latency-check vt-mix
vt-mix-final check-floorplan clock-skew clock-skew-bad``), and each bad case
failed as intended.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset from X, four states
     - no control output unknown after either reset (3 superblocks, 1,023
       items)
   * - scan shift
     - 16 chains flushed (0 to 13: 552 flops, 14: 545, 15: 44 on
       ``cfg_clk``)
   * - latency at the bank pins
     - at most 10 cycles over 1,700 nodes of the workload and stall runs
       (limit 11)
   * - SLVT share
     - 9.6% placed, 12.5% routed (limit 28%)
   * - floorplan
     - 47.98% of the area left by macros and halos, frozen die, pins, halos,
       orientations, chains and layers as planned
   * - clock at the registers, SS and FF
     - flops' mean 232.9 ps and 135.5 ps, skew 28.5 ps and 22.8 ps, port
       registers within 9.8 ps of the mean

Not judged in this run: antennas, because the kit's LEFs have no antenna
rules, so the flow ran no antenna repair either. The SRAM macros have typical timing views only, so
every path through a macro pin and their power are estimates. The DRC deck
ran on 54 of the die's 270 windows, the kit has no LVS deck (sign-off traces
metal and vias to the cell pins), the RTL to netlist comparison left 1,128
of 26,890 compare points to 20,000 random cycles, and the power leaves out
glitches.

Mutant 107 survives, and no bench case can catch it while ``scan_en`` is
low. It makes lane 1 capture the VERT_4 record (shape 12) at the second
bank read for nodes whose record is in the first. Shape 12 shares its bank
with shape 4, and that bank is read again at the second read exactly when
the record would be late, so in every other case the bank keeps its output
and the crossbar offset is held, because dispatch waits during both reads.
The sum that uses the record is formed one edge later still, so the late
capture holds the same value. A simulation with a checker on every lane saw
about 1,100 such nodes over the twelve runs and no difference. Only a rise
of ``scan_en`` during a superblock, which the interface excludes, would show
it.
