pae_port at the 53% outline (run 26)
====================================

Run 26 is the partition built whole on an empty build folder by
``make -f flow/flow.mk port-final`` on 8 threads, at the outline that the
die-area goal holds: 173.232 x 174.960 um (core 171.072 x 172.800 um), five
width steps and one height step smaller than runs 16 to 21. The floorplan
generator now takes the cells' growth from synthesis to routing as 1.17, the
figure of runs 16 to 21, in place of 1.21. Three other changes went in
ahead of it (commit bf9a6ac and the hold-stage fix of a later commit):

- The scan chains are stitched by clock branch: the flip-flops of each
  clock gate, and the free ones, are ordered as a group
  (``flow/tcl/scan_stitch.tcl``). Chains stitched by location alone hopped
  between branches every few flip-flops, and each hop is a shift path
  across the tree's skew.
- The tree's leaves hold up to 40 registers within 80 um
  (``runs/pae_port_clock_1.rst``).
- The routed stages extract with the platform's via resistance, as
  sign-off does, and repair hold to 5 ps at FF, against the 8 ps of hold
  uncertainty already in the SDC: the hold stage by the launching clock
  buffers' threshold voltage, and the threshold-voltage stage on data
  paths.

The run stopped once in the hold stage's apply session, which looked the
chosen buffer ``clkbuf_leaf_6_u_cfg/stage_clk`` up by the timer's name,
while the database escapes its slash. It now takes the instance from the
timer, as the threshold-voltage stage does, and the stage ran again from
the routed database.

.. code-block:: text

   [INFO FLW-0912] scan stitch: 10710 flops in 25 clock branches
   [INFO RSZ-0046] Found 1231 endpoints with hold violations.      (clock tree; run 21: 3494)
   [INFO RSZ-0032] Inserted 3265 hold buffers.                      (clock tree; run 21: 6812)
   [INFO RSZ-0032] Inserted 252 hold buffers.                       (global routing)
   [INFO FLW-0920] hold ECO: 4 endpoints below 5 ps, worst hold 2.74 ps, worst setup 51.22 ps
   [INFO FLW-0924] hold ECO: 4 clock buffers swapped, 0 endpoints below 0, worst hold 5.16 ps, worst setup 44.38 ps
   [INFO FLW-0964] ECO: 0 cells swapped, 0 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 44.38 ps, worst hold 5.16 ps

Global routing had no overflow (26.74% of the tracks). Detailed routing fell
from 19,767 violations to 2,068, 1,161, 25, 1 and 1, and reached 0 in its
seventh iteration, in 52.5 minutes at 25.5 GB (the machine also ran other
work). Global placement took 7.9 minutes, the clock tree 2.2 and global
routing 8.5.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 26
   * - outline (um)
     - 175.392 x 177.120
     - 173.232 x 174.960
   * - standard cells (um2), taps (um2)
     - 10,164.9, 84.6
     - 9,776.1, 83.4
   * - utilization (``make check-utilization``)
     - 51.10%
     - 51.08%
   * - cells, taps
     - 75,743, 2,901
     - 71,457, 2,861
   * - BUFx2 cells (hold buffers, most of them)
     - 9,144
     - 5,590
   * - clock buffers
     - 894
     - 570
   * - setup at SS (sign-off)
     - +57.7 ps
     - +44.4 ps
   * - hold at FF (sign-off)
     - +0.50 ps
     - +5.0 ps
   * - hold at SS (sign-off)
     - +6.0 ps
     - +10.9 ps

The flow's own extraction with via resistance read hold at 5.16 ps after
the hold stage, and sign-off reads 5.0 ps at FF on ``scan_in[5]`` into
``u_dispatch/held_status[1]``: the two extractions now agree within 0.2 ps
where they differed by several picoseconds before.

Sign-off
--------

``signoff run signoff/pae_port.toml -j 4 --record`` (1 h 30 min beside the
top's flow) passed every check but the clock slew at TT:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 562 s
   PASS  electrical   13 of 13 items passed, 560 s
   FAIL  clocks       8 of 10 items passed, 3181 s
           fail slew/func/TT: 68.4 ps (at most 60), u_cfg/beat_data[52]$_DFF_P_/CLK; 39 of 10710 pins over
           fail slew/shift/TT: 68.4 ps (at most 60), u_cfg/beat_data[52]$_DFF_P_/CLK; 39 of 10710 pins over
   PASS  drc          3 of 3 items passed, 5245 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL pae_port (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 39 pins hang on leaves of 40 registers that the tree builder strung
along a column within the 80 um diameter now allowed (``clkbuf_leaf_110``
drives 40 pins over 11.8 x 84.0 um); 219 of the 234 leaf buffers drive 40
registers or more. Run 21's leaves, 20 to 30 within 50 um, met the limit.
The miss stands under its pending row, which makes the verdict
``SIGNOFF OPEN``, and the next build takes leaves of 40 within 50 um
(``runs/pae_port_clock_1.rst``). The die-area goal passes at 30,308.7 um2,
and power is 47.3 mW (50.5 mW in run 21).

The project's own checks on run 26: ``make check-utilization`` 51.08%
(PASS, and each bad input fails, above 53% and below 50%),
``make scan-sim-port`` (8 chains of 1,338 to 1,339 flip-flops flushed on the
routed netlist, and the broken netlist fails on chains 2 and 5 alone),
``make reset-sim`` (98 control outputs known) and ``make workload-activity``
all pass.
