Runs
====

Each row is a run of the flow that decided something. Slack is at SS with the
5% derate and the setup uncertainty, in the functional mode, and before the
clock tree it is taken with ideal clocks. Figures that rest on the SRAMs'
typical-only Liberty are estimates. Area is the standard-cell area in um2
without the 5,239 um2 of macros. Runs 7, 8, 11, 13 and 15 used 4 threads and the others 8 (run 16 routed run 15's global route on 8, run 18 is run 16's routed database with one clock buffer swapped, and run 20's global route was resumed twice on 6 and 8 threads). Runs 21 and 22 are the first that the make targets built whole, from an empty build folder on a new machine. Runs 23 and 25 restarted from saved stages of runs 22 and 24 (``runs/pae_top_route_7.rst``); figures of a "routed stage" are those of the threshold-voltage stage on the routed database, whose extraction counts the vias as sign-off's does. Runs 31, 33 and 34 used 6 threads, and runs 30 to 34 restarted from saved stages of runs 28 and 29. Run 35 was built whole by the make targets from an empty build folder. Run 36 built the top whole by the make targets on 8 threads, and run 37 restarted both levels from their routed stages by the redo targets on 8 threads. Run 38 built both levels whole by the make targets from an empty build folder on another machine, on 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``pae_port``
     - synthesis
     -
     -
     -
     -
     -
     - 9,888
     - pae_port, first synthesis
   * - 2
     - ``pae_port``
     - placement
     - 0 (+28.6)
     - 0
     - +10.3
     - 0.47% of tiles
     - not run
     - 10,474
     - pae_port, first placement
   * - 3
     - ``pae_port``
     - placement
     - 0 (+26.5)
     - 0
     - +10.3
     - 0.34% of tiles
     - not run
     - 9,405
     - pae_port, placement of the smaller parsers
   * - 4
     - ``pae_top``
     - placement
     - 0 (+9.2)
     - 0
     - -0.3
     - not read
     - not run
     - 4,095
     - pae_top, first placement
   * - 5
     - ``pae_port``
     - placement
     - 0 (+65.8)
     - 0
     - -4.9 (160 endpoints)
     - 0.23% of tiles
     - not run
     - 9,419
     - pae_port, placement of the new load path
   * - 6
     - ``pae_top``
     - global placement (failed)
     - 
     - 
     - 
     - 0.78 density overflow
     - not run
     - 4,144
     - pae_top, placement on the views of run 5
   * - 7
     - ``pae_top``
     - placement
     - 0 (+102.0)
     - 0
     - -0.4
     - not read
     - not run
     - 4,025
     - pae_top, placement with the trunk built at the floorplan
   * - 8
     - ``pae_top``
     - global routing (stopped)
     - 0 (+28.6)
     - 0
     - +9.1
     - 20,000 cells or more, mostly over partitions
     - not run
     - 4,466
     - pae_top, clock tree and global routing on run 7
   * - 9
     - ``pae_port``
     - global route (detailed route failed)
     - 0 (+77.5)
     - 0
     - +9.6
     - none
     - not reached
     - not read
     - pae_port, first clock tree and routing attempt
   * - 10
     - ``pae_port``
     - detailed route
     - 0 (+59.4)
     - 0
     - +9.8
     - none
     - 3 router violations
     - 10,344
     - pae_port, routed with the SRAMs on the track grid
   * - 11
     - ``pae_top``
     - clock tree (stopped)
     - -145.1
     - -145.1
     - -0.3
     - not read
     - not run
     - 4,059
     - pae_top, placement with the spine kept for the buses
   * - 12
     - ``pae_port``
     - detailed route
     - 0 (+63.5)
     - 0
     - +9.4
     - none
     - 3 router violations
     - 10,271
     - pae_port, routed from the frozen RTL
   * - 13
     - ``pae_top``
     - detailed route (stopped after two iterations)
     - -99.4
     - -6,461.7
     - -15.1
     - none
     - 3,068 router violations
     - 4,690
     - pae_top, routed with the strip's logic fenced
   * - 14
     - ``pae_top``
     - detailed route, sign-off
     - -61.4 (sign-off)
     - -7,894 (sign-off)
     - -52.2 (sign-off, FF)
     - none
     - 0
     - 5,655
     - pae_top, routed clean with the key beat multiplexer in the strip
   * - 15
     - ``pae_port``
     - global route
     - 0 (+80.1 after the tree)
     - 0
     - +10.0
     - none
     - not run
     - not read
     - pae_port, global route of the mended partition
   * - 16
     - ``pae_port``
     - detailed route, sign-off
     - 0 (+48.9 sign-off)
     - 0
     - -1.3 (sign-off, FF, 3 endpoints)
     - none
     - 0
     - 10,165
     - pae_port, routed and signed off after the RTL changes
   * - 17
     - ``pae_top``
     - detailed route, sign-off
     - -54.9 (sign-off)
     - -3,877 (sign-off)
     - -9.7 (sign-off, FF)
     - none
     - 0
     - 5,502
     - pae_top, routed with the trunk and constant-net changes
   * - 18
     - ``pae_port``
     - hold repair, sign-off
     - 0 (+48.9 sign-off)
     - 0
     - +0.37 (sign-off, FF)
     - none
     - 0
     - 10,165
     - pae_port, hold repaired on the routed database and signed off
   * - 19
     - ``pae_top``
     - detailed route, sign-off
     - 0 (+25.4 sign-off)
     - 0
     - -40.3 (sign-off, FF, 12 endpoints)
     - none
     - 0
     - 5,736
     - pae_top, rebalanced on the routed partition, with fanout trees and the spine's rails joined
   * - 20
     - ``pae_top``
     - detailed route, sign-off
     - 0 (+38.4 sign-off)
     - 0
     - -31.5 (sign-off, FF, 8 endpoints)
     - none
     - 0
     - 5,599
     - pae_top, with the trunk's runs held on M6 and M7, every pin held to the slew limit, and SLVT delay chains
   * - 21
     - ``pae_port``
     - detailed route, sign-off
     - 0 (+57.7 sign-off)
     - 0
     - +0.50 (sign-off, FF)
     - none
     - 0
     - 10,165
     - pae_port, rebuilt from a clean checkout and signed off
   * - 22
     - ``pae_top``
     - detailed route, sign-off
     - 0 (+51.9 sign-off)
     - 0
     - -35.4 (sign-off, FF, 10 endpoints)
     - none
     - 0
     - 5,561
     - pae_top, rebuilt from a clean checkout on the partition of run 21
   * - 23
     - ``pae_top``
     - detailed route
     - 0 (+46.3 routed stage)
     - 0
     - -27.4 (routed stage, FF, 10 endpoints)
     - none
     - 0
     - 5,564
     - pae_top, channels on M7, a denser M7 grid, and taps on the late trunk
   * - 24
     - ``pae_top``
     - detailed route, sign-off of ir alone
     - 0 (+35.5 routed stage)
     - 0
     - -16.0 (routed stage, FF, 8 endpoints)
     - none
     - 0
     - 5,568
     - pae_top, channels on M7, a denser M7 grid, and taps on the late trunk
   * - 25
     - ``pae_top``
     - detailed route, sign-off
     - 0 (+10.5 sign-off)
     - 0
     - +1.1 (sign-off, FF)
     - none
     - 0
     - 5,339
     - pae_top, channels on M7, a denser M7 grid, and taps on the late trunk
   * - 26
     - ``pae_port``
     - detailed route, sign-off
     - 0 (+44.4 sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - none
     - 0
     - 9,776
     - pae_port at the 53% outline (run 26)
   * - 27
     - ``pae_top``
     - detailed route, sign-off
     - -63.7 (sign-off)
     - -190.5
     - +4.5 (sign-off, FF)
     - none
     - 0
     - 5,637
     - pae_top at the 53% outline, with the strip taps repeated (run 27)
   * - 28
     - ``pae_port``
     - clock tree to sign-off, from run 26's placement
     - 0 (+40.6 sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - none
     - 0
     - 9,778
     - pae_port with leaves of 40 registers within 40 um (run 28)
   * - 29
     - ``pae_top``
     - floorplan to sign-off, on run 28's views
     - 0 (+34.3 routed stage)
     - 0
     - -8.0 (sign-off, FF, 20 endpoints)
     - none
     - 0
     - 5,519
     - pae_top on the partition of run 28, spine registers held through placement (run 29)
   * - 30
     - ``pae_top``
     - global route to routed stage, from run 29's tree
     - 0 (+30.9 routed stage)
     - 0
     - -9.4 (routed stage, FF, 18 endpoints)
     - none
     - 2
     - -
     - pae_top hold at the flow-control inputs (runs 30 to 33)
   * - 31
     - ``pae_top``
     - clock tree to routed stage, tap repeaters on the trunk's rule
     - 0 (+51.5 routed stage)
     - 0
     - -25.9 (routed stage, FF, 16 endpoints)
     - none
     - 0
     - -
     - pae_top hold at the flow-control inputs (runs 30 to 33)
   * - 32
     - ``pae_top``
     - global route to sign-off (timing groups), hold feedback of run 30
     - 0 (+25.0 routed stage)
     - 0
     - -0.6 (sign-off, FF, 2 endpoints)
     - none
     - 0
     - -
     - pae_top hold at the flow-control inputs (runs 30 to 33)
   * - 33
     - ``pae_top``
     - global route to sign-off, hold feedback with delay cells
     - 0 (+14.8 sign-off)
     - 0
     - +1.95 (sign-off, FF)
     - none
     - 0
     - 5,524
     - pae_top hold at the flow-control inputs (runs 30 to 33)
   * - 34
     - ``pae_port``
     - clock tree to routed stage, designed tree
     - 0 (+28.3 routed stage)
     - 0
     - -9.5 (routed stage, FF, 2 endpoints)
     - none
     - 0
     - -
     - pae_port, a designed clock tree
   * - 35
     - ``pae_port``
     - synthesis to sign-off, mended RTL with parking registers
     - 0 (+10.9 sign-off)
     - 0
     - +5.8 (sign-off, FF)
     - none
     - 0
     - 10,100
     - pae_port on the mended RTL (run 35)
   * - 36
     - ``pae_top``
     - synthesis to sign-off timing, on run 35's views
     - -16.2 (sign-off, 6 endpoints)
     - -68.0
     - -1.24 (sign-off, FF, 4 endpoints)
     - none
     - 0
     - 5,557
     - pae_top on the mended RTL, and txo_ready's window in the partition (runs 36 and 37)
   * - 37
     - both
     - the partition's ``txo_ready`` stage, views, both levels finished again and signed off
     - 0 (+10.9 ``pae_port``, +13.7 ``pae_top``, sign-off)
     - 0
     - +5.8 and +2.0 (sign-off, FF)
     - none
     - 0
     - 10,100 and 5,557
     - pae_top on the mended RTL, and txo_ready's window in the partition (runs 36 and 37)
   * - 38
     - both
     - synthesis to routing, the top's register branches balanced by the extracted arrivals; sign-off's timing checks of the top
     - 0 (+10.9 ``pae_port``, sign-off; ``pae_top`` slack passed)
     - 0
     - +5.8 (``pae_port``, sign-off, FF)
     - none
     - 0
     - 10,100 and not read
     - pae_top with its register branches balanced on extracted arrivals (run 38)

Pictures
--------

The layout pictures are drawn from a run's database, and their file names
give the run. ``make -f flow/flow.mk port-pictures`` draws the partition
twice. The first picture shows its cells coloured by unit, with the SRAMs
outlined and named. The second shows the routed clock nets over a faint
placement, coloured by what drives them (the ``core_clk`` tree to the
registers, the early SRAM taps, or a unit's clock gate), with the clock
buffers and gates marked. ``make -f flow/flow.mk top-pictures`` draws the
top's own cells coloured by unit, the partitions as named boxes, the clock
trunk with its H-tree and taps, and the spine's distribution and reset
registers. It then draws the west strip and the spine's west end enlarged.

The targets read the final database of the build folder unless
``PORT_PICTURE_ODB`` or ``TOP_PICTURE_ODB`` names another, and they stop
unless ``PORT_PICTURE_RUN`` or ``TOP_PICTURE_RUN`` gives the run's number.
The pictures below were drawn from the final databases of runs 21, 25, 26, 28, 29, 33, 34, 35, 37 and 38.
A database without routing gives the clock nets as straight lines from
driver to load, and the legend counts them.

.. image:: pae_top_38_cells.png
   :width: 600
   :alt: pae_top after the thirty-eighth run, its cells by unit, the clock trunk and the spine's registers, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_38_strip.png
   :width: 300
   :alt: the west strip and the spine's west end of pae_top in the thirty-eighth run, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_37_cells.png
   :width: 600
   :alt: pae_top after the thirty-seventh run, on the mended RTL, its cells by unit, the clock trunk and the spine's registers, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_37_strip.png
   :width: 300
   :alt: the west strip and the spine's west end of pae_top in the thirty-seventh run, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_33_cells.png
   :width: 600
   :alt: pae_top after the thirty-third run, its cells by unit, the clock trunk and the spine's registers, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_33_strip.png
   :width: 300
   :alt: the west strip and the spine's west end of pae_top in the thirty-third run, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_port_34_cells.png
   :width: 400
   :alt: pae_port after the thirty-fourth run, with the designed clock tree, its cells by unit and its SRAMs, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_34_clock.png
   :width: 400
   :alt: the designed clock tree of pae_port in the thirty-fourth run, the clock gates and their copies as one level, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_top_29_cells.png
   :width: 600
   :alt: pae_top after the twenty-ninth run, its cells by unit, the clock trunk and the spine's registers held at the spine's centre, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_29_strip.png
   :width: 300
   :alt: the west strip and the spine's west end of pae_top in the twenty-ninth run, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_port_35_cells.png
   :width: 400
   :alt: pae_port after the thirty-fifth run, on the mended RTL, its cells by unit and its SRAMs, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_35_clock.png
   :width: 400
   :alt: the clock tree of pae_port after the thirty-fifth run, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_28_cells.png
   :width: 400
   :alt: pae_port after the twenty-eighth run, its cells by unit and its SRAMs, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_28_clock.png
   :width: 400
   :alt: the clock tree of pae_port after the twenty-eighth run, leaves of up to 40 registers within 40 um, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_top_25_cells.png
   :width: 600
   :alt: pae_top after the twenty-fifth run, its cells by unit, the clock trunk and the spine's registers, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_top_25_strip.png
   :width: 300
   :alt: the west strip and the spine's west end of pae_top in the twenty-fifth run, drawn by make -f flow/flow.mk top-pictures

.. image:: pae_port_26_cells.png
   :width: 400
   :alt: pae_port after the twenty-sixth run, at the 53% outline, its cells by unit and its SRAMs, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_26_clock.png
   :width: 400
   :alt: the clock tree of pae_port after the twenty-sixth run, leaves of up to 40 registers, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_21_cells.png
   :width: 400
   :alt: pae_port after the twenty-first run, its cells by unit and its SRAMs, drawn by make -f flow/flow.mk port-pictures

.. image:: pae_port_21_clock.png
   :width: 400
   :alt: the clock tree of pae_port after the twenty-first run, drawn by make -f flow/flow.mk port-pictures

.. image:: ir_block_vdd.png
   :width: 400
   :alt: VDD drop over both levels in runs 21 and 22, drawn by make check-ir-maps

.. image:: pae_port_route.png
   :width: 400
   :alt: pae_port after the twenty-first run's routing, drawn by make -f flow/flow.mk port-picture-routed

.. image:: pae_port_place.png
   :width: 400
   :alt: pae_port after the twelfth run's placement, drawn by make -f flow/flow.mk port-picture
