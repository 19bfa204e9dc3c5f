pae_top, placement on the views of run 5
========================================

The top was synthesized and placed again on views written from run 5's
partition, which is 172.368 x 172.800 um instead of 179.28 um. The floorplan
generator sized the die at 738.612 x 374.220 um from the new abstract. The
settings were those of run 4. Global placement did not converge:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    18.094 %
   3680 |   0.7765 |  1.142028e+07 |   +0.00% |  7.09e+32 |
   [INFO GPL-1013] Total timing-driven delta area: 164.60 (+3.97%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The overflow stayed near 0.78 from the routability passes on while the
density penalty grew without bound, so most cells never left the bins where
they started. The placer starts every cell at the die's centre, which lies in
the spine, inside the hard keep-out that reserves the clock trunk's band
along the spine's centre. Run 4 started from the same kind of point and
converged, so the cause is not settled. The next run should start the cells
outside the keep-out (or make the trunk band a partial blockage during global
placement) before any density or weighting is changed.

Run 4 therefore remains the top's placement record. It was made on the views
of an earlier partition run and on the top RTL before the compression core's
load path changed.
