Release 2.1: trials of the gated macro clocks at 842 ps
=======================================================

The 1.4 sources, copied to ``build/fast-power/src`` with no patch of their
own, were synthesised with ``constraints/pse_fast_func.sdc`` at 842 ps with
the area goal and laid out on the released outline and pins
(``make fast-power-place`` and ``make fast-power-views``), with the settings
of 2.0 (spare groups, released pins, port buffers held from the repair) and
of 1.4 (``GATED_MACRO_CLOCKS=1``). Every trial uses the same netlist and
placement, so the trials differ only from the tree stage on. The flow's
figures come from its own reports (``reports/place_timing.txt`` and
``reports/final_timing.txt``); the macro pins are those of the macro gate
report on the extracted layout (``make fast-power-macro-gates``).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Netlist at 842 ps, area goal
     - Cells
     - Synthesised area (um2)
     - Floorplan check
     - Placed WNS, SS
     - SLVT at placement
   * - 2.0 (1.3 function, run 016 T4)
     - 45,247
     - 6,712.7
     - 48.84%
     - -8.0 ps
     - 16.1%
   * - 2.1 (1.4 function)
     - 45,004
     - 6,687.4
     - 48.66%
     - +12.6 ps
     - 16.6%

The placement meets the 5% bar (-42.1 ps) with 54.7 ps to spare, and its
worst end is lane 1's ``child_none_cost``. The netlist keeps 47.0 um2 of the
synthesised-area budget of 6,734.4 um2. The 18 gates are 4.72 um2 of it, and
the mapping of the lanes' adders took 243 cells fewer than 2.0's, so the
1.4 function lands 25.3 um2 below the 1.3 function on the same basis. No RTL
change was needed.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Macro pins, estimate
     - Macro pins, extracted, SS
     - Enable setup, SS
     - Final setup SS / hold SS / hold FF (flow)
   * - T1
     - ``MACRO_CLOCK_AIM=-10``, SLVT twins for the gates and pin buffers
     - -20.2 to -10.5 ps
     - -7.4 to +10.6 ps
     - +129.2 ps
     - +21.0 / +22.2 / +8.1 ps
   * - T2
     - ``MACRO_CLOCK_AIM=-13``, SLVT and RVT twins (``MACRO_CLOCK_VTS="SL R"``)
     - -13.8 to -12.2 ps
     - -11.3 to -0.9 ps
     - +143.0 ps
     - +12.3 / +22.9 / +7.0 ps
   * - T3
     - ``MACRO_CLOCK_AIM=-8``
     - -10.0 to -6.1 ps
     - -3.8 to +7.2 ps
     - +101.9 ps
     - +15.9 / +23.4 / +7.5 ps
   * - T4
     - ``BUFFER_EVERY_OUTPUT=1``
     - -9.9 to -6.1 ps
     - -2.0 to +7.1 ps
     - +119.6 ps
     - +21.2 / +22.2 / +8.2 ps

At 842 ps the macro path lies ahead of the flops rather than behind them as
in 1.4. In T1 the branch took ``BUFx12f`` and every macro buffer the
smallest size, ``BUFx4``, yet banks 4 to 7, nearest the branch, stayed at
-20 ps under the estimate, so the search had no slower choice. The SLVT
twins were never taken. Extracted, the pins came 11 to 16 ps later than the
estimate and spread over 18 ps, and bank 0's write pin missed the 10 ps band
at +10.6 ps:

::

   FAIL slow g_bank[0].u_bank.u_regfile/wclk: +10.6 ps from the flops' mean, beyond 10.0
   MACRO GATES FAIL

T2 added the RVT twins, which slow a macro's pins by a few ps without
moving its gates' clock, so every macro reached within 2 ps of the aim under
the estimate. Extracted, the offset was only 1 to 11 ps with those cells, and
bank 6's read pin missed on the early side at -11.3 ps. T3 aimed at -8 ps,
between the two offsets, and every pin landed within -3.8 to +7.2 ps.

The enable setup slack of the gates stays far above the 28 ps that the plan
derived from 1.4 (at least 101.9 ps), because the enables' own logic was
synthesised and sized for 842 ps.

Outputs
-------

T3 failed the output transition check on ``cand_ready``:

::

   cand_          1       29.8 cand_ready             45.6 cand_ready
   FAIL cand_ready: 45.6 ps, above the old worst of cand_ (29.8 ps, cand_ready)

The placement's repair had already put two ``INVx1_ASAP7_75t_SL`` cells
between the port's AND gate and the pin, so the tree stage found the output
driven by an inverter and gave it no port buffer, and the held-buffer rule
could not protect a cell that was never a port buffer. ``BUFFER_EVERY_OUTPUT=1``,
read only by the 2.1 make, now buffers every switching output, 675 ports in
place of 472. In T4 the worst output transitions at SS are 20.9 ps
(``cand_ready``), 25.0 ps (``dec_valid``), 25.3 ps (``reg_rdata[24]``) and
30.0 ps (``scan_out[9]``), against 1.3's 29.8, 125.0, 153.1 and 268.6 ps.

Power
-----

The whole sign-off run of T3 (``build/signoff/fp-t3``) passed every check
but ``record``, which had no 2.1 rows yet. Its power at TT is 62.72 mW
against the 63.5 mW predicted:

.. list-table::
   :header-rows: 1

   * - Part
     - Predicted (mW)
     - T3, sign-off (mW)
   * - standard cells
     - about 7.4
     - 7.31
   * - cost banks' typical views
     - 6.86
     - 6.34
   * - mode-record buffers' typical views
     - 1.81
     - 1.67
   * - stated macro power
     - 47.40
     - 47.40
   * - total
     - about 63.5
     - 62.72

The macros' views draw 8% less than predicted. The prediction scaled all of
1.4's macro power with the clock, the 1.29 mW of the ten views' leakage
included, which does not scale; that accounts for about 0.15 mW of the
0.66 mW, and the rest was not traced.

T4 is the 2.1 layout, and its final figures are in run 023. The flow at 7
and at 8 threads wrote the same final DEF and netlist for it. Not run on the
trials: DRC beyond sign-off's own draw on T3, and the project's checks,
which run 023 gives on T4.
