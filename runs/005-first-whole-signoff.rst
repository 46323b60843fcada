First whole sign-off run
========================

The whole sign-off (``signoff run signoff/pse.toml``, every group) was run
once on the routed layout of run 004a, before the reset bypass was rebuilt.
24 groups passed, among them slack, electrical, clocks, power, IR drop and
the bench on the netlists. Five failed; the table gives the cause of each and
what followed.

.. list-table::
   :header-rows: 1

   * - Group
     - Found
     - Cause
     - Fix
   * - structure
     - output bits held constant and input bits never read
     - ``dec_data`` bits 159:88 and the unused STATUS bits are reserved and
       0, and ``reg_wdata`` bits 31:12 are ignored, as the interface
       specifies
     - listed under ``[[allow]]`` in ``signoff/pse.toml`` with the reason
   * - crossings
     - the raw reset input reached core flops through a combinational path
     - synthesis built the reset bypass mux (``scan_mode ? rst_n : synced``)
       as an ``OA222`` whose consensus term joins the raw input to the
       synchronised one outside test
     - the bypass is now instantiated from kit cells (``AO22x1``,
       ``INVx1``) in ``pse_reset_sync`` and kept through synthesis, so the
       raw input only passes while ``scan_mode`` is high
   * - drc, lvs
     - layout and netlist disagreed
     - the GDS had been streamed from an earlier DEF of the same run folder
     - the GDS is remade from its own DEF by make; streamed again for that
       layout, LVS passed
   * - record
     - no record written
     - the run was started without ``--record``
     - the final run records into ``runs/signoff.csv``

The figures of that run, before the fixes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004a layout
   * - setup slack, worst mode and corner
     - +21.8 ps
   * - hold slack, worst mode and corner
     - +8.4 ps
   * - static IR drop, worst rail
     - 2.03%
   * - power at TT with the workload activity
     - 101.4 mW
   * - clock skew at the registers
     - 22 ps

The layout was then made again from the changed RTL (run 004b and the
final run), and the whole sign-off run once more on it; run 006 gives the
result.
