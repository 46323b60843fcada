Integration
===========

The partition search engine is delivered as one hard block, ``pse``, with one
instance in each encoder core. It is hardened flat in ASAP7, so the block has
no inner level that the integrator needs to see. Its ports and behaviour are
specified in Interface (``interface.rst``), and its outline, pins and budgets
are derived in Plan (``plan.rst``).

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/`` from the
routed database. They are built from the checkout and are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``pse.gds``
     - full layout; the SRAM macros are empty cells of the kit's abstracts
   * - LEF
     - ``pse.lef``
     - abstract with outline, pins and obstructions
   * - Liberty, SS
     - ``pse_ss.lib``
     - 0.63 V, 100 C
   * - Liberty, FF
     - ``pse_ff.lib``
     - 0.77 V, 0 C
   * - netlist
     - ``pse.v``
     - final routed netlist
   * - SPEF
     - ``pse_ss.spef``, ``pse_ff.spef``
     - extracted parasitics of the routed block at each corner
   * - SDC
     - ``pse_func.sdc``, ``pse_shift.sdc``, ``pse_common.sdc``
     - one file for each mode (``func`` and ``shift``) and their shared part

Each Liberty view is written in a session with its own corner, from the
functional constraints without the port driver, so that the top's own drivers
are counted once.

Port timing
-----------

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Period or width
   * - ``core_clk``
     - core clock
     - 941 ps, 10 ns in shift
   * - ``cfg_clk``
     - register port clock, asynchronous to ``core_clk``
     - 4 ns, 10 ns in shift
   * - ``core_rst_n``
     - core reset, active low
     - low for at least 32 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - register port reset, active low
     - low for at least 4 ``cfg_clk`` cycles

Both resets may be asserted asynchronously, and either may be asserted alone.
Each is released through a synchroniser and two further flops inside the
block, so the block acts on a reset at most three clock edges after the input
falls and leaves it at the fourth to sixth edge after the input rises. No port
accepts a transfer while the logic behind it is in reset. The outcome of each
reset alone, and of requests that meet a reset, is given in Interface.

Pins and power
--------------

The candidate pins are on the west edge and the decision pins on the east
edge, on M4 and M6. The register port, scan, clock and reset pins are on the
south edge, on M5 and M7, with ``core_clk`` at the centre. Signals inside the
block use M1 to M7. M8 and M9 carry only the block's grid, and ``VDD`` and
``VSS`` are pins on M9, where the top's grid connects.

The static IR drop inside the block is held to 3% per rail, measured from the
M9 pins. The drops of the levels add, so the top's grid must keep its own
drop within the rest of the chip's budget. The macros draw 42 mW in all. The
power of the standard cells will come from the workload activity at sign-off
and has not been measured yet.

Scan
----

The block has sixteen scan chains on ``scan_in`` and ``scan_out``. Chains 0
to 14 are clocked by ``core_clk`` and chain 15 holds the ``cfg_clk`` domain
alone. Shift runs at 100 MHz on both clocks. ``scan_en`` selects shift and
also opens every clock gate in the block. ``scan_mode`` is held high in test
and makes the reset inputs act directly, without their synchronisers. In
functional mode both are held low. Chains 0 to 13 hold 552 flops each,
chain 14 holds 545 and chain 15 holds 44. The scan flop has only an inverted
output, so each chain inverts once per flop and chain 14, with an odd count,
delivers the inverse of what was shifted in.

Estimates and open items
------------------------

The SRAM macros (``fakeregfile_128x64`` and ``fakeram7_256x256``) have a
typical Liberty view only (0.7 V, 25 C). They are timed at every corner with
that view and a 10% derate, so every path through a macro pin is an estimate,
and the block's SS and FF views inherit this. The macro power is the
specification's figure for each macro, not a characterised one. The outline
is frozen with the RTL at 177.876 x 148.230 um and does not grow.
