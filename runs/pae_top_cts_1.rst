pae_top, clock tree and global routing on run 7
===============================================

Run 8 of the table. It started from run 7's placed database, on the same copy
of run 5's partition views, and stopped in global routing.

Clock tree
----------

The ``core_clk`` trunk is fixed from the floorplan: a ``BUFx16f`` (SLVT) at
the southwest corner, one at the west end of the spine, one halfway to the
spine centre, two at the centre, four at the quarter points and one beside
each partition's clock pin, about 190 um apart. The trunk's nets carry a rule
of double width and double spacing. Before the tree is built, the top's own
registers are grouped into compact regions (spine segments of 100 um, strip
segments of 80 um), and each group gets a tap that stands on the nearest early
trunk net. The tree builder then grows only those taps, the branch behind the
key derivation core's clock gate and ``fabric_clk``. A chain of delay buffers
at each tap brings its registers to a common latency.

Three attempts came before this. A single tap at the port, with the tree
builder covering the strip and the spine at once, gave 695 ps of latency and
384 ps of spread, because the inner branch points of that L-shaped region
landed on the partitions' edges, far from their sinks (slew up to 290 ps).
Three taps at trunk nodes still gave 111 ps of spread in the west tap.
Grouping by region brought each branch to 5 to 38 ps. With the partitions'
pins then at 332 ps, the taps' own wires were found to load the trunk, so the
taps now stand on the trunk and drive their wire themselves, which gave
back 36 ps.

.. code-block:: text

   [INFO FLW-0941] partition clock pins: mean 295.2 ps, spread 0.8 ps, plus 0.0 ps inside; top target 349.8 ps
   [INFO FLW-0942] clock_tap_strip2: 638 clock pins, mean 345.2 ps against 349.8 ps, spread 32.2 ps, 9 delay buffers
   [INFO FLW-0942] clock_gate_tap0: 1179 clock pins, mean 349.8 ps against 349.8 ps, spread 90.1 ps, 0 delay buffers

Hold repair first stopped at its buffer limit (``RSZ-0060``, 7,320 buffers)
for two reasons. The estimate took the branches' M5 wire for the trunk as
well, which put the partition pins 200 ps late and failed every stream input
on hold by up to 108 ps. Repair now sees the trunk's wire (M6 at double
width). The platform also bars the ``HB`` delay cells, so the scan paths got
strings of plain buffers. They are freed for this repair, which then ended
with 3,355 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named, placement parasitics, estimates)
     - after the tree
   * - ``core_clk`` port to partition clock pin
     - 287.7 ps (FF 212.2 ps)
   * - spread between partition clock pins
     - 0.8 ps
   * - top registers, mean and spread
     - 325.5 ps and 61.9 ps
   * - ``fabric_clk`` registers, spread
     - 75.6 ps
   * - worst setup slack, both corners in the flow
     - +28.6 ps
   * - worst hold slack
     - +9.1 ps
   * - total negative slack
     - 0
   * - placed cells, taps excluded
     - 35,744
   * - cell area (um2)
     - 4,466
   * - SLVT share of cells
     - 16.4%

The partitions' views carry no clock latency of their own, so the top's
registers, whose latency is set by the latest branch (the gated one), are
38 ps behind the partition pins here. With a partition's real 220 ps inside,
the target becomes the partitions' registers and every branch gets delay.

Global routing
--------------

Global routing did not converge. After 30 extra iterations it dropped the
trunk's rule on one net and began another 30:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_west

The run was stopped there, after 90 minutes. The congestion report holds its
limit of 20,000 overflowed cells, 93% of them over the partitions, where the
abstract leaves no horizontal layer: the router pushes the spine's excess
there. Counting the nets whose extent crosses the spine showed why:

.. list-table::
   :header-rows: 1

   * - cut across the spine at x
     - 50 um
     - 150 um
     - 250 um
     - 380 um
     - 600 um
   * - nets
     - 681
     - 888
     - 698
     - 220
     - 226

At 150 um, 454 of them are inside ``u_distribute`` (mostly the key
derivation core) and 63 inside the register block, against 200 buses to the
partitions. The placer had spread the top's logic along the west half of the
spine, whose 16.2 um hold about 750 horizontal tracks on M2, M4 and M6 after
the router's derating. Run 11 holds that logic in the west strip with a
partial blockage over the spine during global placement.

Not checked: detailed routing, extraction, the final stage, shift mode and
sign-off. Pins on the block's edges were centred on the die edge, half
outside it (``GRT-0036``), which the floorplan generator now corrects.
