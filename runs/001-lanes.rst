Trial synthesis per LANES
=========================

The full design was synthesised at 941 ps on the SS libraries with
``LANES`` set to 1, 2 and 3 (``make lanes``, RTL at commit 87a886c). The
specification asks for the lane count that comes nearest 50,000 cells, with
no padding or cutting of the design.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (um2)
     - SLVT share
     - Slack by synthesis' layout estimate
   * - 1
     - 30,351
     - 6,580
     - 12,387.5
     - 7.0%
     - +3 ps
   * - 2
     - 44,047
     - 8,324
     - 14,289.5
     - 8.2%
     - +2 ps
   * - 3
     - 58,191
     - 10,068
     - 16,253.4
     - 9.8%
     - 0 ps

A lane adds about 14,000 cells. Two lanes come nearest the 50,000-cell
estimate (5,953 under, against 8,191 over for three), and three lanes would
add no throughput, because node reads are serialised on the shared
crossbar and dispatches are at least two cycles apart. ``LANES`` stays at 2.
Scan insertion and placement repair take the count to about 47,000.
