pae_port, placement of the new load path
========================================

The third placement record, run 5 of the table. The compression core was
changed so that the late block handshake no longer passes through the
h + K + W adder: the working registers load whenever the core can take a
block, and h + K + W stays in carry-save form. The separate digest register
went with it. The partition was synthesized, floorplanned and placed again
with unchanged settings (8 threads, timing-driven global placement, one
resize pass, detailed placement).

.. code-block:: text

   worst slack max 65.77
   core_clk period_min = 1110.23 fmax = 900.72
   hold violation count 160
   Design area 14658 um^2 50% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 210 (0.23%)

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 5
   * - synthesized cells
     - 68,744
     - 70,410
   * - placed instances (taps excluded, macros included)
     - 66,114
     - 67,145
   * - scan flip-flops
     - 11,182
     - 10,732
   * - SLVT share of cells
     - 10.3%
     - 9.4%
   * - core (um)
     - 169.776 x 170.640
     - 170.208 x 170.640
   * - worst setup slack at SS
     - +26.5 ps
     - +65.8 ps
   * - routing overflow in global placement
     - 0.34% of tiles
     - 0.23% of tiles

The assembler-to-core path that set run 3's slack is gone from the top of
the list. The worst path now runs from the receive order queue in the
dispatcher (``u_dispatch/u_rx_order``) to the assembler's job address
(``u_assembler/job_addr[6]``). The round loop inside the cores is not among
the worst paths.

The 160 hold misses, worst -4.9 ps, all end on SRAM inputs (for example
``u_cfg/stage[480]`` into ``u_cfg/u_mid_inner/u_ram``), which need 50 ps of
hold. They are left to the clock tree, which taps the SRAM clock pins early,
and to hold repair after it. No clock tree was built, so the slack has no
skew in it, and routing and shift-mode timing were not run.
