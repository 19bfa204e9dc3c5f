pae_top, first placement
========================

The top was synthesized from its RTL with the eight partitions as hardened
blocks, taken from views written out of the partition's placed database
(abstract LEF and one Liberty view a corner, ideal clocks, no driving cell).
The partition abstract is 179.28 um square, so the die came out at
766.26 x 387.18 um: a 24 um west strip, four columns with channels of
8.016 um, a spine of 16.2 um and port bands of 6.21 um. Every flip-flop but
the 20 synchronizer stages was swapped for ``SDFH``. Placement was timing
driven at a density of 0.60, with one setup repair pass ahead of
legalization.

In the first run the keep-outs over the channels and the clock trunk held
only through global placement. The hook that follows it removes every
blockage below full density, and odb gives a hard blockage a density of 0, so
repair and legalization then put 1,305 cells into the channels and the trunk
reservation. The top now has its own hook. With the keep-outs kept,
legalization failed twice:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [ERROR DPL-0036] Detailed placement failed.
   [WARNING DPL-0004] Placed in rows check failed (8128).
   [ERROR DPL-0033] detailed placement checks failed.

The nine were buffers that timing-driven placement had dropped into the
middle of a channel, up to 50 um from the spine, beyond the legalizer's
default reach. The 8,128 were taps and end caps that tapcell had put into
the rows under the keep-outs. The rows are now cut out of the keep-outs after
tapcell, with a tap at each new row end, and the legalizer may move a cell
100 um (it moved one 89.8 um).

.. list-table::
   :header-rows: 1

   * - figure
     - keep-outs removed after global placement
     - keep-outs held
   * - worst setup slack at SS (ps)
     - +11.0
     - +9.2
   * - total negative slack (ps)
     - 0
     - 0
   * - worst hold slack at SS (ps)
     - -0.4
     - -0.3
   * - cells in keep-outs
     - 1,305
     - 0
   * - placed cells, taps excluded
     - 32,160
     - 32,160
   * - cell area (um2)
     - 4,095
     - 4,095
   * - early sign-off (sdc, constrained, exceptions, taps)
     - pass
     - pass

The worst paths are all inside the key derivation core. The round loop
(``u_sha_core/e[27]`` to ``e[31]``, 23 levels) keeps 9.2 ps, and the path
from ``u_keygen/opad_pending`` through the ipad/opad select into the
precomputed h + K + W register (``hkw[28]``, 20 levels) keeps 10.4 ps.
Partition interface paths and the AHB-Lite outputs keep more than 100 ps.

The second run was legalized from the first run's resized database in a
session of its own, with the same commands as the flow's step, and was not
repeated from the floorplan. Hold, the clock tree, shift-mode timing, routing
and IR drop were not run, and the top's own scan chains are not stitched.

.. image:: pae_top_place.png
   :width: 600
   :alt: pae_top after placement
