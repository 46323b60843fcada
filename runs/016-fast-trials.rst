Release 2.0: trials of the 842 ps grade at placement
====================================================

The 1.3 sources (``build/stall/src``, copied to ``build/fast/src`` with no
patch of their own) were synthesised with ``constraints/pse_fast_func.sdc``
at 842 ps and laid out on the released outline by the 1.0 stages
(``make fast-place`` and ``make fast-final``), with scan flops, clock gates,
the 41 spare groups, the 5% derate and 28 ps of setup uncertainty. Each trial
was judged at placement at SS first, against the 5% bar (-42 ps), and held to
the synthesised-area budget of ``doc/plan.rst`` (at most 6,734.4 um2, which
the floorplan check's 48% +- 1% leaves in the 15,392.9 um2 of free core).
The flow's figures below come from its own reports (``reports/place_timing.txt``
and ``reports/final_timing.txt``), which time with the placement estimate or
the flow's own extraction, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Synthesised cells
     - Synthesised area (um2)
     - Starting utilisation
     - Placed WNS, SS
     - SLVT at placement
     - Final setup SS / hold SS / hold FF (flow)
   * - T1
     - balanced mapping at 842 ps, pins placed by the flow
     - 45,801
     - 6,771.7 (37.3 over)
     - 49.27%
     - -13.1 ps
     - 14.5%
     - +29.0 / +22.9 / +2.0 ps
   * - T2
     - area-first mapping (synthesis goal ``area``)
     - 45,247
     - 6,712.7
     - 48.84%
     - +15.9 ps
     - 13.7%
     - +19.1 / +24.5 / +2.3 ps
   * - T3
     - pins taken from ``views/pse.lef``
     - 45,247
     - 6,712.7
     - 48.84%
     - -8.0 ps
     - 16.1%
     - +18.2 / +22.0 / +6.3 ps
   * - T4
     - port buffers held from the repair
     - 45,247
     - 6,712.7
     - 48.84%
     - -8.0 ps
     - 16.1%
     - +17.4 / +21.9 / +5.5 ps

T1 met the placement bar but not the area budget: the balanced mapping sized
the lane adders up for the shorter period and took 161 um2 more than the 1.3
netlist at 941 ps, so the floorplan check would have failed at 49.27%. With
the area goal the synthesiser pays less for its estimate of a missed clock.
Both estimates blamed the path from the core reset stage to ``dec_valid``
(missed by 55 and 80 ps), which the layout met with 88.5 ps to spare, so the
estimate there was pessimistic. T2 came in 21.7 um2 under the budget, placed
better than T1, and was kept. No path needed the RTL, and ``eco/fast/`` holds
no patch.

T2 placed the pins by the flow's own pin placer, so its abstract differed
from ``views/pse.lef``. ``flow/pins_released.tcl`` now gives every signal pin
the layer and shape of the released abstract (``PINS_LEF``), and the 2.0 LEF
equals the released one byte for byte. With the pins fixed, two bank 4 read
address ends placed at -8.0 ps, inside the bar, and were closed by the repair.

The first whole sign-off of T3 (``build/signoff/fast-try1``) passed slack at
every corner (setup +24.9 ps, hold +5.6 ps) but failed ``electrical``:

::

   FAIL  electrical   12 of 13 items passed, 212 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dec_ready

The tree stage buffers every switching port, but the setup repair after it
took the ``dec_ready`` buffer out of the port's 470 ps path and tied the port
to logic again. ``HOLD_PORT_BUFFERS=1`` now marks the port buffers
don't-touch as they are inserted, for this grade only, and T4 passed
``electrical`` with the port meeting a hold buffer first. T4 is the 2.0
layout. Its final figures at placement, routing and sign-off:

::

   cells 48452, LVT 19221, SLVT 7804 (16.1 %), RVT 21427
   cell area 7628.2 um2, 49.6 % of the area left by macros and halos
   wns -8.0 ps
   ...
   slow  setup wns     17.4 ps  tns        0.0 ps  failing     0  worst g_lane[1].u_lane.symbol[94]$_DFF_P_/D
   fast  hold  wns      5.5 ps  tns        0.0 ps  failing     0  worst g_mode[1].u_mode_buffer.u_ram/wd_in[156]
   cells 54751, LVT 19716, SLVT 9038, RVT 25997

The flow's setup figure lies 11.6 ps below sign-off's (+29.0 ps, run 017).
``make path-groups`` on the same layout puts 7.9 ps of that in the
extraction of the views' SPEF and 4.9 ps in the clock gates' arcs, which
sign-off's library copies time without their conditions (``doc/plan.rst``).
The layout is repeatable: the flow at 8 and at 10 threads wrote the same
final DEF and netlist.

The 41 spare groups (656 cells) were placed after detailed placement with
every standard-cell site within 22.09 um of a group, and the clock check
gave 24.3 ps of ``core_clk`` skew at the flops at SS and 21.7 ps at FF on T3.
The 30 worst setup path groups of the 1.3 layout, and the crossing budget of
T4, were read with ``make path-groups`` (``doc/plan.rst``). Not run at this
stage: the DRC draws beyond the sign-off's own, and the project's checks,
which run 017 gives on the final layout.
