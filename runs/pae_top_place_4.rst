pae_top, placement with the spine kept for the buses
====================================================

Run 11 of the table, on the same copy of run 5's partition views as runs 7
and 8. It answers run 8's congestion. The floorplan now puts a partial
blockage of 20% density over the spine east of the strip during global
placement, which holds the key derivation core, the register block and the
clock crossing in the west strip. The blockage is removed after global
placement. The placer's routability passes are off, and pins on the block's
edges now lie inside the die.

Global placement converged in 463 iterations (6.5 minutes):

.. code-block:: text

        463 |   0.0984 |  4.655917e+05 |          |  1.06e-04 |
   [INFO FLW-0912] scan ports: 6 buffers added, 3 tie cells removed

The nets whose extent crosses the spine fell by half where it mattered,
while the strip, which has about 1,150 vertical tracks after the router's
derating, took the vertical ones:

.. list-table::
   :header-rows: 1

   * - nets crossing
     - run 8
     - run 11
   * - the spine at x = 50 um
     - 681
     - 397
   * - the spine at x = 150 um
     - 888
     - 483
   * - the spine at x = 250 um
     - 698
     - 381
   * - the strip at y = 200 um
     - 410
     - 599

The price is in timing and in the clock tree. The key derivation core now
spans most of the strip's 370 um, so one endpoint misses setup after
placement, ``u_keygen/opad_pending`` into ``u_sha_core/window[1][5]``
(-145.1 ps, the next is +1.4 ps). Behind its single clock gate the tree
builder could not balance a region 24 um wide and 370 um tall:

.. code-block:: text

   [INFO FLW-0941] partition clock pins: mean 323.5 ps, spread 0.8 ps, plus 0.0 ps inside; top target 527.1 ps
   [INFO FLW-0942] clock_gate_tap0: 1184 clock pins, mean 527.1 ps against 527.1 ps, spread 448.2 ps, 0 delay buffers
   worst slack max -335.33
   worst slack min -175.62

The run was stopped before the repair after the tree. The thirteen taps also
load the trunk, which put the partition pins at 323.5 ps against the budget
of 300 ps. The next run should keep the gated registers of the key
derivation core compact, with a region for ``u_sha_core`` in the strip
beside the spine, and use a smaller cell for the taps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
   * - worst setup slack at SS, ideal clocks
     - -145.1 ps (one endpoint)
   * - total negative slack
     - -145.1 ps
   * - worst hold slack at SS, ideal clocks
     - -0.3 ps
   * - placed cells, taps excluded
     - 32,027
   * - cell area (um2)
     - 4,059
   * - SLVT share of cells
     - 17.3%
   * - largest legalization move
     - 85.8 um

Not run: global and detailed routing, the final stage and sign-off.
