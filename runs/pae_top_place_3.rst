pae_top, placement with the trunk built at the floorplan
========================================================

Run 7 of the table, on the partition views of run 5. It follows run 6, whose
global placement diverged (GPL-0305) with the density overflow stuck near
0.78.

Cause
-----

Run 6 reserved the ``core_clk`` trunk with two hard keep-outs 2.7 um wide,
one north through the west strip (x 10.8 to 13.5 um) and one of ten rows
along the centre of the spine. Both lie inside the densest part of the top's
logic, which fills the west strip and the west half of the spine. The
placer's density field is almost flat inside a narrow blocked band between
full bins, so cells that enter the band are not pushed out again. A global
placement of run 6's database without the timing and routability passes
counted the cells whose centres lay in the keep-outs and in the partitions:

.. list-table::
   :header-rows: 1

   * - point
     - cells in the trunk keep-outs
     - cells over partitions
   * - after the initial placement
     - 69
     - 3,084
   * - overflow 0.50
     - 2,417
     - 6,993
   * - overflow 0.10 (converged)
     - 1,496
     - 993

The cells over the partitions leave them as the overflow falls, but those in
the keep-outs stay. The start at the die centre is not the cause: only 69
cells began in the spine's band. In the flow the routability passes inflate
the cells around the stuck ones, the overflow stalls near 0.2, the penalty
grows without bound and the step length becomes infinite:

.. code-block:: text

        680 |   0.2137 |  4.288867e+05 |   +2.06% |  1.84e-06 |
        690 |   0.3130 |  5.240477e+05 |  +22.19% |  2.70e-06 |
        700 |   0.3407 |  1.134677e+06 | +116.52% |  3.78e-06 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,

Fix
---

The trunk needs room only for its buffers, since its wires run on M6 and M7.
Its 17 buffers (``BUFx16f``, SLVT) and one buffer that drives the top's own
registers until the tree is built are now created and fixed after the power
grid, at points that the floorplan generator computes, and the trunk
keep-outs are gone. The channel keep-outs stay. Global placement then
converged with the same settings:

.. code-block:: text

       1067 |   0.0990 |  4.465852e+05 |          |  2.06e-05 |
   [INFO FLW-0931] clock trunk: 17 buffers, 8 partition clock pins, 2130 pins on clock_top

A second placement, with three taps instead of one and otherwise the same,
is the database that run 8 continued from. Its last iterations diverged
again, but the placer recovered by itself:

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter: 1111 overflow: 0.205 HPWL: 413978290
   [INFO GPL-1012] Total routability artificial inflation: 492.69 (+11.89%)

The routability passes read half the tiles as overflowed, because their
estimate counts the layers that the partitions block, and inflate cells by a
tenth where the strip meets the spine, the densest place. Run 11 places
without them and judges congestion at global routing.

The flow now times ``scan_en`` free, so that shift paths get hold repair.
With run 5's views that stopped the timing-driven pass:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input2579/Y: wire step options empty

The net is ``scan_en``, and run 5's view gives each partition's ``scan_en``
pin 13.3 pF and its ``core_clk`` pin 2.6 pF (with a 2.6 ns clock tree path),
because the placed partition had neither net buffered. This run used a copy
of run 5's views with those two pins at 5 fF and 3 fF and the clock tree
path at 0, which is what a partition with its own tree presents. The views
of the routed partition need no such change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - global placement
     - diverged (GPL-0305)
     - reverted to the snapshot at overflow 0.205 (GPL-0998)
   * - worst setup slack at SS, ideal clocks
     -
     - +102.0 ps
   * - total negative slack
     -
     - 0
   * - worst hold slack at SS, ideal clocks
     -
     - -0.4 ps
   * - placed cells, taps excluded
     -
     - 31,909
   * - cell area (um2)
     - 4,144 (before repair)
     - 4,025
   * - SLVT share of cells
     -
     - 17.3%
   * - largest legalization move
     -
     - 87.0 um

The scan chains were stitched after global placement: chains 64 and 65 on
``core_clk`` with 1,625 flip-flops each, and chain 66 on ``fabric_clk`` with
818. The views are those of a placed partition without its tree, so the slack
of paths into and out of the partitions is indicative only. Congestion was
not read at this stage; run 8 found it in global routing.
