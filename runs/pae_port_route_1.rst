pae_port, first clock tree and routing attempt
==============================================

Run 9 of the table. The partition was synthesized again from the current RTL
and taken through placement with the scan chains stitched after global
placement (eight chains of 1,341 or 1,342 flops), through the clock tree with
the SRAM clock pins held off and tapped afterwards, and through global
routing. Detailed routing failed. The run used 8 threads.

.. code-block:: text

   [INFO FLW-0911] scan chain 0 on core_clk: 1341 flops
   [INFO RSZ-0046] Found 3705 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9134 hold buffers.
   worst slack max 77.46
   worst slack min 9.61
   Total          3266650        858615           26.28%             0 /  0 /  0
   [WARNING DRT-0418] Term u_cfg/u_mid_inner/u_ram/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net mid_outer_rdata\[30\] in worker of routeBox ( 135660 0 ) ( 139650 3990 ).
   [24879.275932] Out of memory: Killed process 13993 (openroad.bin) total-vm:19289232kB, anon-rss:18719992kB

Global routing had no overflow, but the router found no access to the SRAM
pins, and detailed routing grew to 18.7 GB around the two midstate SRAMs
until the kernel stopped it. The SRAM signal pins lie on M4 at 0.012 um past
a multiple of 0.048 um from the macro's origin, and the M4 tracks at 0.012 um
past a multiple of 0.048 um from the die's origin. The floorplan put every
macro at a y of 1.080 um plus whole macro heights, 0.024 um off that grid, so
no pin of any of the five SRAMs held a track.

The floorplan generator now rounds each macro's y up to a multiple of
0.048 um (1.104 um for the lowest ones), and the floorplan check rejects a
macro with a signal pin off its layer's tracks. Run on this run's database,
the check reports all five SRAMs (for example ``u_cfg/u_mid_outer/u_ram has
520 pins off the routing tracks``).

Two findings of this run stay open:

- The SRAM taps. A midstate SRAM stands beside the hash core, whose flops are
  all behind clock gates, so the nearest leaf buffer of the ungated tree is
  40 to 52 um away, and the wire to it makes the SRAM clock about as late as
  the registers', not 50 ps early. The message buffer's tap is about 15 ps
  early.
- Hold repair after the tree added 9,134 buffers, for 2,520 scan inputs,
  454 SRAM write-data inputs, 358 data inputs and 1,702 logic inputs (the
  last buffer of each chain counted by what it drives). The scan paths need
  them at FF with the 10 ps hold margin even without skew.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route
   * - instances
     - 70,083
     - 77,901
     - 78,418 nets routed
   * - worst setup slack at SS
     - +100.4 ps (ideal clocks)
     - +77.5 ps
     - no violation
   * - worst hold slack
     - -7.1 ps (ideal clocks)
     - +9.6 ps
     - 323 more buffers
   * - register clock arrival at SS
     -
     - 248 to 312 ps from the port
     -
   * - overflow
     - 
     -
     - none (26% of M2 to M6)
