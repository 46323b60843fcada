Macro clocks at the flops' insertion delay
==========================================

With each macro on a clock buffer of its own (run 003), the first choice of
the buffer's input was the net above the nearest leaf buffer. Two faults
showed in the arrivals at the macro clock pins. A clock gate counted as a
leaf, so bank 4 was hung high in the tree and clocked 52 ps before the
flops' mean, and banks 0 and 1 came 31 to 36 ps after it, because the
levels of the tree are 35 to 70 ps apart and the 50 fF of a bank's two
clock pins slows its buffer.

Now only flops make a leaf, and the buffer's input (the nearest leaf net,
the net above it or the one above that) and its size (from the tree's own
buffers) are those that bring the macro's clock nearest the flops' mean,
measured at SS after the tree. The table gives the slow-corner arrivals on
extracted wires, against the flops' mean.

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Above the leaf, any clock pin as a leaf
     - Chosen input and size
   * - ``g_bank[0]``, ``g_bank[1]``
     - +30.7 ps, +35.5 ps
     - +7.7 ps, +8.3 ps
   * - ``g_bank[2]``, ``g_bank[3]``
     - +11.0 ps, +11.5 ps
     - +7.0 ps, +8.0 ps
   * - ``g_bank[4]``, ``g_bank[5]``
     - -51.7 ps, -43.1 ps
     - +0.6 ps, +1.2 ps
   * - ``g_bank[6]``, ``g_bank[7]``
     - +25.8 ps, +25.2 ps
     - +15.2 ps, +15.1 ps
   * - ``g_mode[0]``, ``g_mode[1]``
     - -4.2 ps, -46.2 ps
     - +0.9 ps, +2.8 ps

The left column is from the tree stage of run 003 and the right one from
the final database of this run, which started from the netlist synthesised
from the RTL of that day (44,262 cells, placed at +8 ps).

The sign-off groups slack, electrical and clocks then passed but for slew:
118 clock-enable pins of the ``scan_en`` tree were at 396 ps against the
320 ps limit at SS. The flow had seen ideal edges there, because
``scan_en`` and ``scan_mode`` are held by case analysis in both modes. The
repairs and the count of slew and load misses now lift that case analysis
for the moment they run, and the global-route repair then buffered the tree
(the flow read 401 ps on the same pins before). Sign-off read setup at
+21.1 ps (SS) and hold at +3.5 ps (SS) and +4.2 ps (FF) on that layout,
with the flops' clock at 234 ps, a skew of 25 ps and a clock pin slew of
27 ps at TT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Slew and load misses
   * - tree, repaired
     - +26.8 ps
     - +20.9 ps
     - +10.0 ps
     - 0
   * - global route, repaired
     - +15.6 ps
     - +24.3 ps
     - +10.0 ps
     - 0
   * - detailed route, extracted
     - +13.7 ps
     - +12.4 ps
     - +6.4 ps
     - 0
   * - final
     - +13.7 ps
     - +12.4 ps
     - +6.4 ps
     - 0

No end missed at either corner after detailed routing, so the ECO stage
made no edit. Global routing ended with no overflow after two extra rounds
(eight crowded gcell edges in the first, in the bank channels), and
detailed routing left no violation. Hold repair added about 2,800 buffers
after the tree and 1,400 at global route, and 474 ports got a buffer. The
final design has 53,533 cells (8,045.7 um2, without fill and taps), and
cells, taps and macros take 62.3% of the core. The stages from the tree to
the final database took under five minutes on eight threads, the GDS merge
a minute and a half.

Hold at sign-off came out 2 to 9 ps below the flow's own figure, so the
final layout holds only a few picoseconds of hold margin at SS and FF.
