pae_port, routed from the frozen RTL
====================================

Run 12 of the table. It is the first run of the frozen RTL (commit 9c008be),
built with ``make -f flow/flow.mk port-final`` from synthesis on 8 threads.
Three changes from run 10 went in, each from a figure of that run.

The core is sized with a growth of 1.21 from synthesis, since run 10 grew
1.19 times from its synthesized cells to its routed cells and taps and
ended at 54.0%. The core is 172.800 x 172.800 um and the partition
174.960 x 174.960 um.

The SRAM grid has its M5 straps at 2.16 um instead of 5.4 um. In run 10 the
replay SRAM set the worst drop (0.654%), and a floorplan-only analysis of the
SRAM loads alone showed the few M5 to M6 vias over each macro as the cause:
the same loads dropped 144 mV with the old straps and 50 mV with the new
ones (the absolute figures of that analysis do not compare with sign-off's,
only the ratio does).

Each SRAM clock pin has a buffer of its own on the tree's upper net, since
in run 10 the pins hung on those nets with 55 to 110 ps of slew. After the
tree the SRAM clocks arrive 177 to 204 ps after the pin at SS (estimated
wires), against 244 to 305 ps (median 260 ps) at the registers. The SRAM
figures were read from the tree stage's hold reports, which are at FF; at
SS the same database gives 272 to 305 ps (record of run 15).

Global routing then got layer adjustments of 0.5 on M2, 0.4 on M3, 0.25 on
M4 and 0.15 on M5 and M6, in place of the platform's flat 0.25, because run
10's router started from 27,626 violations, 17,600 of them on M2 and 7,100 on
M3, while M6 carried 3% of its tracks. On the same clock-tree database the
first try, with the platform's setting, and the second gave:

.. list-table::
   :header-rows: 1

   * - demand (tracks)
     - M2
     - M3
     - M4
     - M5
     - M6
   * - flat 0.25
     - 232,808
     - 349,355
     - 142,487
     - 94,833
     - 12,906
   * - 0.5, 0.4, 0.25, 0.15
     - 176,835
     - 290,976
     - 189,751
     - 156,753
     - 23,455

.. code-block:: text

   [INFO FLW-0912] scan ports: 16 buffers added, 8 tie cells removed
   [INFO RSZ-0046] Found 4061 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8714 hold buffers.
   worst slack max 63.48
   worst slack min 9.41
   Total          3085829        837770           27.15%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 20545.
   5_2_route                       7931          26417 c12d2f973ca7bfab77a0

Detailed routing took 2 h 12 min at 26.4 GB, against about 3 h for run 10.
It fell from 20,545 violations to 2,264, 1,814 and 46 in the first four
iterations and to 3 by the seventh, where it stayed until the last. The three
are M4 spacing at the ``rdata[0]`` pin of the SRAMs at 22.704, 44.304 and
47.904 um, which sit on the lower edge of each SRAM that is stacked directly
on another. The fix is a gap of a few M4 tracks between stacked SRAMs in the
floorplan generator, which this run does not have. The kit's SRAM GDS is
empty, so the layout deck does not see these three.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - partition
     - 172.368 x 172.800 um
     - 174.960 x 174.960 um
   * - setup slack after placement (SS, ideal clock)
     - 
     - +77.3 ps
   * - setup and hold slack after the tree (SS, estimated wires)
     - +59.4 and +9.8 ps
     - +63.5 and +9.4 ps
   * - register clock arrival after the tree (SS)
     - 245 to 331 ps
     - 244 to 305 ps
   * - hold buffers (tree and global route)
     - 9,530
     - 9,100
   * - router's first iteration
     - 27,626 violations, 35 min
     - 20,545 violations, 29 min
   * - violations left by the router
     - 3
     - 3
   * - routed cells and taps
     - 78,263 and 2,822
     - 77,661 and 2,862
   * - utilization, routed (cells, taps and macros over the core)
     - 54.00%
     - 52.22%

Of the hold buffers, 4,084 of the 5,844 named ``hold*`` after the tree drive
a scan input (SI). The chains are stitched by location, so neighbours in a
chain often sit on different clock-gate branches, whose arrivals differ by up
to 60 ps. Ordering the chains by branch, or a lockup latch where a chain
changes branch, would remove most of them; neither is in this run.
