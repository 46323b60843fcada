Clean sign-off run of the padded layout
=======================================

A fresh checkout of commit 417a732 with an empty build folder ran ``make
signoff``: synthesis, the layout to GDS and views, the whole sign-off run
without ``--record``, and the project's own checks with their bad cases. It
took 36 minutes on eight cores. The layout came out identical to that of run
007 (the final DEF and the Liberty views compared equal), and the run ended as
follows:

::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        45 of 45 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 1487 s
   PASS  drc          3 of 3 items passed, 1380 s
           note: 36580 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1492 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, levels, faults

The die area goal (at most 26,366.6 um2) and the record check (every main
figure within 2% of ``runs/signoff.csv``) passed, as did the comparison of the
committed views in ``views/`` with the rebuilt ones.

Slack with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS
     - +31.4
     - +15.0
   * - ``func``
     - TT
     - +178.7
     - +10.6
   * - ``func``
     - FF
     - +236.3
     - +6.1
   * - ``shift``
     - SS
     - +3,371.7
     - +15.0
   * - ``shift``
     - TT
     - +3,559.6
     - +10.6
   * - ``shift``
     - FF
     - +3,664.8
     - +6.1

Hold by class
-------------

``make hold-classes`` sorted the run's hold ends by class. Each end is
classed by its worst path, so the paths that the macros launch appear only at
SS, where a macro launches an end's worst path. Their own timing on the
routed database gives 226.5 ps at SS and 210.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Class (``func``; ``shift`` is the same)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - port inputs
     - 62.5
     - 43.1
     - 29.2
   * - port outputs
     - 83.5
     - 57.6
     - 41.3
   * - register to register
     - 15.0
     - 10.6
     - 8.3
   * - clock gate enables
     - 121.0
     - 82.4
     - 59.0
   * - into macro pins
     - 49.1
     - 21.6
     - 6.1
   * - out of macro pins
     - 230.7
     - 
     - 
   * - synchronisers
     - 36.4
     - 23.5
     - 14.7

No class is under 2 ps. The worst end at FF is the write data of mode buffer
0 (``wd_in[24]``), launched by a record register of the input stage. In run
006 every corner's worst end was ``scan_in[1]`` at +3.6 ps, which hid the
rest, and the padding of the inputs for the core's clock tree (run 007) took
the input class to +29.2 ps at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad case
   * - reset from X
     - outputs known after every reset
     - output valid without reset: fails
   * - bench from all ones and random states
     - 6 of 6 runs pass
     - unqualified assertion: fails
   * - scan shift, routed netlist
     - 16 chains pass
     - cut chain: fails in the trace and in simulation
   * - merge latency, routed netlist
     - at most 10 cycles over 1,700 nodes (limit 11)
     - delayed write: fails
   * - Vt mix
     - SLVT 9.6% placed, 11.8% routed (at most 28%)
     - three bad netlists: fail
   * - floorplan
     - every group passes, utilisation 47.98%
     - every group fails
   * - clock at the registers
     - skew among the flops 27.2 ps at SS, 21.0 ps at FF
     - placed database without a tree: fails
   * - delivered SDC
     - worst slack equal to the project's constraints, same constraints
     - cut budget and misspelt port: fail
   * - Liberty against flat timing
     - every group and the insertion within 5 ps
     - FF view timed as SS: fails
   * - core clock tree
     - every hold end at or above 6.7 ps over the range
     - weak tree: fails

Nothing failed in this run. The DRC deck ran on 54 of the die's 270 windows,
and no antenna check ran, because the kit's LEFs hold no antenna rules.
