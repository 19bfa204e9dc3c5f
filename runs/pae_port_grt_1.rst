pae_port, global route of the mended partition
==============================================

Run 15 of the table, the partition of commit 7a828ba taken from synthesis to
global routing on 4 threads, to judge three changes that follow run 12's
sign-off before the partition is routed again.

Synthesis maps the register arrays to flip-flops before it optimizes them,
and the parsers and the formatter keep no register that only ever holds a
constant. Run 12's rtl check had paired 40 flip-flops of
``u_txi_parser.info_q_csum_off`` with their neighbours, because synthesis
trimmed the array's constant bit 0 and numbered the other bits from 0. With
both changes the rtl check passed every item on a synthesized netlist. The
flip-flops went from 10,745 to 10,723, the cell area at synthesis to
8,772.5 um2, and the floorplan generator then sized the core one step wider
and one step higher, 173.232 x 174.960 um.

Stacked SRAMs now stand two M4 pitches apart (0.096 um). The SRAM clock
buffers take their input two levels of the tree above the nearest leaf.

.. list-table::
   :header-rows: 1

   * - figure, after the tree, estimated wires at SS
     - run 12
     - run 15
   * - SRAM clock arrival after the partition pin
     - 272 to 305 ps
     - 228 to 247 ps
   * - register clock arrival, median
     - 260 ps
     - 267 ps
   * - worst setup slack
     - +63.5 ps
     - +80.1 ps
   * - hold buffers after the tree
     - 8,714
     - 6,812
   * - global routing
     - no overflow, 27.15% of resources
     - no overflow, 26.39%
   * - hold buffers at global routing
     - 386
     - 335

.. code-block:: text

   [INFO FLW-0922] u_sa_check/u_replay/u_ram/clk on clknet_1_0_0_core_clk_regs through clkbuf_sram_4, ahead of clkbuf_leaf_0_core_clk_regs, 26.2 um away
   [INFO RSZ-0032] Inserted 6812 hold buffers.
   worst slack max 80.07
   Total          3144283        829720           26.39%             0 /  0 /  0

The clock arrivals of both runs come from one script on the tree's database
(the arrival at each clock pin, halfway between its earliest and latest, as
sign-off's helper measures it). Measured so on run 12, the SRAMs agree with
sign-off's extraction (263 to 302 ps). Run 15 has not been routed, so its
figures are estimates, and neither the M4 spacing at the stacked SRAMs nor
the rtl check on a routed netlist has been seen yet.
