pae_port, rebuilt from a clean checkout and signed off
======================================================

Run 21 of the table: the partition built on a new machine with an empty
build folder by ``make -f flow/flow.mk port-final``, from synthesis to GDS
on 8 threads at every stage, from commit 125dcc8 and then the slew stage of
commit d500bbe. Run 18, the partition signed off before, was run 16's
routed database with its hold stage, and run 16 routed run 15's global
route, which ran on 4 threads, so no make target had built it whole.

Synthesis, placement and the clock tree gave the same cells as run 18
(75,743 cells and 2,901 taps, 51.10% by ``make check-utilization``), and
global routing had no overflow (26.39% of the tracks). Detailed routing fell
from 19,559 violations to 1,940, 1,184, 40, 2 and 2, and reached 0 in its
seventh iteration, in 43.5 minutes at 26.1 GB. The stage times: synthesis
2.2 min, global placement 4.1 min, clock tree 2.1 min, global routing 6.1
min, final report 3.5 min.

The hold stage chose the swap that run 18 made, on the same four scan
inputs:

.. code-block:: text

   [INFO FLW-0920] hold ECO: 4 endpoints below 2 ps, worst hold -1.20 ps, worst setup 57.65 ps
   [INFO FLW-0923] hold ECO: clkbuf_leaf_235_core_clk_regs BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L, worst hold 0.50 ps, worst setup 57.65 ps
   [INFO FLW-0924] hold ECO: 1 clock buffers swapped, 0 endpoints below 0, worst hold 0.50 ps, worst setup 57.65 ps

Its first sign-off (``signoff run signoff/pae_port.toml -j 6 --record``)
then failed on slew alone, every other check passing:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 180 s
           fail slew/func/SS: 11 pins over; worst g_core[1].u_core/place5605/A 0.3303 ns (at most 0.32), g_core[1].u_core/_21162_/C 0.3298 ns (at most 0.32)
           fail slew/func/FF: 6 pins over; worst g_core[1].u_core/place5605/A 0.3226 ns (at most 0.32), g_core[1].u_core/_21162_/C 0.322 ns (at most 0.32)
           (and the same in shift mode)
   SIGNOFF FAIL pae_port (not signed off): 26 passed; failed: electrical

Every pin named hangs on one ``BUFx5`` net of a hash core. The routed
database's threshold-voltage stage of the top (``flow/tcl/drv_eco.tcl``) now
runs on the partition too, after the hold stage, with a slew limit of
300 ps on the design as a margin for sign-off's extraction. Its apply session
first failed to find ``g_core[1].u_core/place5618`` by its database name,
which escapes the brackets; it now takes the timer's name. Its lines:

.. code-block:: text

   [INFO FLW-0960] ECO: before, 37 slew and 0 capacitance violations, worst setup 57.65 ps, worst hold 0.50 ps
   [INFO FLW-0963] ECO: g_core[1].u_core/place5618 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL for a limit, 32 slew and 0 capacitance violations, worst setup 57.65 ps, ...
   [INFO FLW-0963] ECO: u_dispatch/_7102_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL for a limit, 31 slew and 0 capacitance violations, worst setup 57.65 ps, ...
   [INFO FLW-0964] ECO: 2 cells swapped, 0 hold endpoints below 0, 31 slew and 0 capacitance violations, worst setup 57.65 ps, worst hold 0.50 ps
   [INFO FLW-0965] ECO: 2 cells swapped in the routed database

The counts are against 300 ps; a session of the stage in its report mode at
the Liberty's 320 ps read no pin over after the swaps. The 31 pins between
300 and 320 ps are the margin that did not close. The final stage ran again,
and so did sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement, size, structure, design, crossings, equiv, grid, lvs, parasitics
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  corners, exceptions, clocks, constrained, sdc, bench, coverage
   PASS  routing      6 of 6 items passed, 1603 s
   PASS  power, macros, ir, gatesim
   PASS  drc          3 of 3 items passed, 1983 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2083 s
   SIGNOFF PASS pae_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It ran in 35 minutes on 6 jobs beside the top's flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 21
   * - setup slack, SS, func
     - +48.9 ps
     - +57.7 ps
   * - hold slack, FF
     - +0.37 ps
     - +0.50 ps
   * - power at peak load
     - 50.55 mW
     - 50.54 mW
   * - IR drop, worst rail
     - 0.343%
     - 0.343% (2.40 mV)
   * - wire length
     - 481,210 um
     - 481,227 um
   * - cells, utilization
     - 75,743, 51.10%
     - 75,743, 51.10%

The views for the top were written again from this database, one corner a
session (``make -f flow/flow.mk port-views``); against those of the first
final stage, one arc moved by 1.8 ps at SS and 0.6 ps at FF and the abstract
did not change. ``make scan-sim-port`` flushed all 8 chains (10,710 flip-flops
in chains of 1,338 and 1,339) on the final netlist.
