Input hold behind an encoder core's clock tree
==============================================

The block of run 006 was timed flat in a wrapper whose clocks come through an
encoder core's tree (``make core-clock``): a root ``BUFx16f``, a branch
``BUFx12f`` and a leaf from ``BUFx16f`` to ``BUFx4``, on M5 wire, with the
routed netlist and its SPEF at SS and FF in both modes. Hold inside the block
did not move with the clock pin slew, but every tree took two input ports
below 0:

::

   x16f  fast func   hold in ports  -6.0   scan_in[1] -> u_sym_table.g_row[5].g_entry[3].entry[4]/SI
   x16f  slow func   hold in ports  -9.6
   x4    slow func   hold in ports -13.8   (the worst point)
   x4    fast func   hold in ports  -6.7
   scan_in[15] -> u_reg_port.cfg_req/SI down to -2.7 at FF

The port budgets are placed on a register clock pin near the mean arrival.
The timer gives that reference pin and the capturing flop no common path, so
the 5% early and late derates act on the whole insertion that the core's tree
adds, and input hold drops by about a tenth of it (9.3 to 10.5% over the
points). The block alone had only +2.4 ps at ``scan_in[1]`` in the flow's
timing (+3.6 ps at sign-off), and the cand inputs stood at about +9.6 ps at FF,
which a longer tree would also have taken below 0.

Fix
---

The repair stages from the clock tree on (``cts_repair``, ``groute`` and
``eco``) now read each input's minimum delay ``input_hold_margin`` = 18 ps
earlier than its budget. The 18 ps cover 16.1 ps at the worst point with
2 ps for the difference between the flow's timing and sign-off's. Sign-off,
the views and the delivered SDC keep the budgets as specified. The check's
bad case became a tree weak enough to break input hold despite the margin.

Rebuilt at commit 2683fdd (``make gds views``, about 7 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - cells after routing
     - 53,533
     - 54,082
   * - cell area
     - 8,045.7 um2
     - 8,132.2 um2
   * - flow setup WNS at SS / hold WNS at FF
     - +13.7 / +6.4 ps
     - +23.4 / +6.8 ps
   * - sign-off setup at SS, ``func``
     - +20.9 ps
     - +31.4 ps
   * - sign-off hold at SS / TT / FF
     - +3.6 / +4.5 / +3.9 ps
     - +15.0 / +10.6 / +6.1 ps
   * - core clock check, worst input hold (x4 leaf) at SS / FF
     - -13.8 / -6.7 ps
     - +39.2 / +17.2 ps
   * - core clock check, worst hold end
     - -13.8 ps (input)
     - +6.7 ps (flop to flop, FF)

The sign-off figures of run 007 come from ``signoff run --only timing`` on the
rebuilt layout. The core clock check passed over its whole range, and its bad
case failed on input hold (-34.9 ps at FF, 728 ends) and on the clock pin
slew. The Liberty views agreed with flat timing within 2.6 ps in every port
group, and the delivered SDC with the project's constraints to 0.00 ps.
