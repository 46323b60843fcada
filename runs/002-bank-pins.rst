Detailed routing at the cost bank pins
======================================

The first pass through the new stages (clock tree, repair at SS and FF,
global route, detailed route) started from the placed design of the
44,037-cell netlist, with the bank columns as the floorplan then placed
them. Timing and global routing were clean, but detailed routing stopped
after six rounds with 1,494 violations, and the count no longer fell.

Global routing needed three extra rounds. The first routes were short of
7,039 tracks on 6,084 gcell edges, mostly in the channels between the banks
of each pair, and none were short at the end. The region by the south pins
at x 125 to 131 um, where an earlier trial had overflowed, held no crowded
edge in any round.

Of the 1,494 violations, 1,434 lay within 2 um of x = 72 um and x = 111 um,
which are the pin edges of banks 1, 3, 5 and 7, the banks placed R0 with
their pins facing west. Most were spacing, short and end-of-line faults on
M4. The mirrored banks (0, 2, 4 and 6) had none.

The bank's M4 supply rails start 0.048 um from its edge and overlap the
signal pins in y. With the bank origin on the 0.432 um macro grid, an M3
and an M5 track pass through each 0.024 um pin of an R0 bank, so the router
drops a via inside the pin, and the via's M4 enclosure ends 0.013 um short
of the rail, where 0.024 um is needed. The mirrored banks' pins fall 0.128 um
into the grid step, between tracks, and are reached by M4 from the channel.

A first trial moved the macro grid's M5 straps from 0.24 um to 0.72 um off
the bank edge, which left 1,474 violations, so the straps were not the
cause. The fix places the R0 banks 0.128 um off the grid (the remainder of
the bank width less the pin width over the grid step), which gives their
pins the same place between tracks as the mirrored banks' pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup, SS
     - Hold, FF
     - Overflow at the end
     - Router violations
     - Wire (mm)
   * - banks on the grid
     - detailed route, failed
     - +15.6 ps (global route)
     - +10.1 ps (global route)
     - 0
     - 1,494
     - 521
   * - M5 straps moved
     - detailed route, failed
     - 
     - 
     - 0
     - 1,474
     - 
   * - R0 banks off the grid
     - final, GDS
     - +14.8 ps (extracted)
     - +10.6 ps (extracted)
     - 0
     - 0
     - 521

Cell area after repair was about 8,100 um2 in each run, with 62.6 to 62.9%
of the core in use. Detailed routing took under two minutes on eight
threads.
