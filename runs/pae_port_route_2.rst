pae_port, routed with the SRAMs on the track grid
=================================================

Run 10 of the table. It repeats run 9 from the floorplan with every SRAM
origin on the M4 track grid (y of 1.104, 22.704 and 44.304 um in the west
stack, 1.104 and 47.904 um in the east stack), on the same synthesized
netlist and with the same settings (8 threads). The RTL is that of the commit
before the formatter's sideband fix, so this database is not of the frozen
RTL.

.. code-block:: text

   [INFO RSZ-0046] Found 3829 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9530 hold buffers.
   worst slack max 59.42
   worst slack min 9.76
   Total          3266464        872399           26.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 638437 um

The router found every SRAM pin this time (no DRT-0418 warning). Detailed
routing started from 27,626 violations, mostly end-of-line keep-outs and
shorts on M2 among the dense hold and scan buffers, and fell to 3 by the
13th iteration, where it stayed:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 11
     - 13 on
   * - violations
     - 27,626
     - 4,746
     - 3,645
     - 493
     - 276
     - 221
     - 48
     - 4
     - 3

Iteration 0 alone took 35 minutes at 24 GB, and the whole detailed route
about 3 hours, with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - instances after the tree
     - 77,901
     - 78,263 cells and 2,822 taps
   * - hold buffers after the tree
     - 9,134
     - 9,530
   * - worst setup slack after the tree (SS, estimated wires)
     - +77.5 ps
     - +59.4 ps
   * - overflow in global route
     - none
     - none
   * - detailed route
     - stopped (out of memory)
     - 3 violations left
   * - utilization after the tree (cells, taps, macros over the core)
     - 
     - 53.94%
   * - SLVT share of cells
     - 
     - 10.84%

Not checked in this run: scan ports. The chains of this run were stitched
before the stitcher buffered the scan ports and removed the tie cells that
held ``scan_out``. The stage after routing removes those eight tie cells, but
scan_in[1] to [6] and scan_out[0] to [2] stay without a port buffer.
