pae_top, rebuilt from a clean checkout on the partition of run 21
=================================================================

Run 22 of the table: the top built on a new machine with an empty build
folder, by the make targets on 8 threads (``make -f flow/flow.mk port-views
top-route``, then the routed database's threshold-voltage stage and the
final stage), from commit 125dcc8 with the change of commit 17e0175, on the
views of run 21's partition. Run 20, the top signed off before, had its
global route resumed twice outside the make targets, so this is the first
top that the flow's targets built whole.

The first try stopped in the clock tree stage. The hold repair after the
tree buffers the partitions' stream inputs, and it reached the resizer's
default limit of 20% of the top's instances:

.. code-block:: text

   [INFO RSZ-0046] Found 5644 endpoints with hold violations.
       final |       0 |    7925 |            0 |    +0.3% | -20.845 | -321.335 | u_port4/txo_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7925 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint, ``u_port4/txo_ready``, stayed at -20.8 ps from the
3,000th iteration on (its path is held by setup), while the repair went on
to mend others. Commit 17e0175 lets this repair insert up to 40% of the
instances, and the stage then ended by itself at 7,952 buffers with the
same worst endpoint. The flow's other lines:

.. code-block:: text

   [INFO FLW-0941] partition clock pins: mean 342.5 ps, spread 1.0 ps, plus 259.2 ps inside; top target 601.7 ps
   [INFO FLW-0942] clock_tap_strip1: 913 clock pins, mean 601.8 ps against 601.7 ps, spread 32.8 ps, 28 delay buffers
   [INFO FLW-0942] clock_gate_tap0: 1159 clock pins, mean 605.8 ps against 601.7 ps, spread 50.3 ps, 22 delay buffers
   [INFO FLW-0940] after global routing, the flow's repair: 80 slew and 0 capacitance violations, setup -22.1 ps, hold 3.9 ps
   [INFO FLW-0947] port ends: 60 output ports got a buffer at the port
   [INFO FLW-0940] after global routing, a second design repair at wider margins: 22 slew and 0 capacitance violations, setup -22.1 ps, hold -18.3 ps
   [INFO FLW-0944] size-up: u_distribute/u_keygen/u_sha_core/_16401_ OR3x1_ASAP7_75t_L to OR3x2_ASAP7_75t_L, 22 to 3 pins over a limit
   [INFO FLW-0943] trunk guides: 6 runs, 263.3 um, moved up to M6 and M7
   [INFO FLW-0960] ECO: before, 13 slew and 0 capacitance violations, worst setup 50.92 ps, worst hold -36.27 ps
   [INFO FLW-0964] ECO: 8 cells swapped, 10 hold endpoints below 0, 13 slew and 0 capacitance violations, worst setup 50.92 ps, worst hold -34.69 ps

Global routing had no overflow (13.28% of the tracks). Detailed routing
went from 15,079 violations to 3,335, 2,746, 178, 27, 5, 2 and 2, and reached
0 in its ninth iteration, in 18 minutes at 8.8 GB. The stage times:
synthesis 0.6 min, global placement 2.7 min, clock tree 9.0 min, global
routing 17.2 min, final report 3.2 min. The top holds 44,377 logic cells,
5,561.4 um2 without fill, decap and taps (44,835 cells and 5,599.2 um2 in
run 20).

While the final stage ran, a copy of the partition's new views was put in
the top's view folder, and the flow's make took the changed Liberty for a
reason to synthesize and place the top again. It was stopped in the clock
tree stage; the synthesized netlist it wrote was the same byte for byte,
its placement was not, and the placed databases were put back from a copy
of the build taken before. The final stage then ran from the routed
database on its own (``do-finish do-gds``). The top was thus placed and
routed on the partition's views written before the partition's slew stage,
and signed off on those written after it, which differ in one arc by 1.8 ps
at SS.

The first ``signoff run`` of this top started before the partition's had
ended, and its IR and power checks then counted the top's own cells alone
(6.64 mW in the VDD analysis, 0.68% of drop). It was stopped and run again,
``signoff run signoff/pae_top.toml -j 14 --record``, after the partition's
sign-off had ended. Its lines, shortened:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 75 s
           fail slew/func/SS: 13 pins over; worst wire17275/A 0.6463 ns (at most 0.32), wire17325/A 0.5761 ns (at most 0.32)
           fail slew/func/TT: 11 pins over; worst wire17275/A 0.6426 ns (at most 0.32), wire17325/A 0.5727 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst wire17275/A 0.6423 ns (at most 0.32), wire17325/A 0.5726 ns (at most 0.32)
           (and the same in shift mode)
   OPEN  slack        28 of 30 items passed, 76 s
           fail hold/func/FF: -0.035381 ns (at least 0), p5_txo_ready to u_port5/txo_ready; 10 of 11035 endpoints miss, by 0.2259 ns in all
           fail hold/shift/FF: -0.035381 ns (at least 0), p5_txo_ready to u_port5/txo_ready; 10 of 11034 endpoints miss, by 0.2259 ns in all
   OPEN  ir           1 of 2 items passed, 980 s
           fail drop/VDD: 2.3511 % (at most 2), 16.5 mV at u_port5 (295.104, 94.953)
   PASS  lock, placement, size, structure, design, grid, equiv, crossings, parasitics,
         corners, bench, routing, coverage, macros, lvs, rtl, power, gatesim, clocks,
         exceptions, constrained, sdc, mutants
   PASS  drc          3 of 3 items passed, 2341 s
           note: the deck ran on 593 of the die's 2964 windows; --seed draws others
           note: 465290 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN pae_top (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It ran in 40 minutes. Every miss stands under its pending row, so the
result is open, not failed. Setup passes at +51.9 ps at SS (+38.4 ps in run
20), and the power of the whole design is 411.0 mW.

The slew misses differ from run
20's. Eleven of the 13 pins are inputs of repeaters on the scan inputs of
``u_port6`` and ``u_port7`` (``scan_in[52]`` to ``scan_in[62]``), which run
from the west edge through the north port band and then down to the spine:
each such net runs from a ``BUFx16f`` or ``BUFx24`` in the band at x = 199
to 209 um, y = 377 um, down the plain channel between the first two
partition columns to a ``BUFx10`` in the spine at y = 198 um, up to 92 um
further east. The routed wires (read from the final DEF) hold about 179 um
of M3 each, the channel's whole height, with M2, M4 and M6 in the spine
(``net26565``: 178.3 um of M3, 46.8 um of M4, 30.1 um of M6), and the
plain channel holds no cell to repeat them. The other two are the ports ``scan_out[4]`` and
``scan_out[5]``. The threshold-voltage stage could not mend them: the drivers
are already the strongest of their family. The hold misses are the
flow-control inputs of the partitions, as in run 20.

Over the hierarchy (``make check-flat-timing`` on runs 21 and 22):

.. code-block:: text

   flat_timing: func SS: worst setup slack 49.5 ps, met
   flat_timing: func SS: worst hold slack 16.3 ps, met
   flat_timing: func SS: pae_top  core_clk arrival 616.6 to 659.4 ps
   flat_timing: func SS: core_clk insertion delay 659.4 ps at u_distribute/u_keygen/u_sha_core/window[7][12]$_DFF_P_/CLK over 88936 registers, at most 595, MISSED
   flat_timing: func SS: core_clk skew 86.0 ps, earliest at u_port7/u_cfg/stage[83]$_DFF_P_/CLK, at most 100, met
   flat_timing: func FF: worst setup slack 285.2 ps, met
   flat_timing: func FF: worst hold slack -15.1 ps, MISSED
   flat_timing: func FF: pae_top  core_clk arrival 390.6 to 450.6 ps
   flat_timing: func FF: core_clk insertion delay 501.9 ps at u_port1/u_txi_parser/cap_bytes[7]$_DFF_P_/CLK over 88936 registers, at most 595, met
   flat_timing: func FF: core_clk skew 111.3 ps, earliest at u_handshake/core_switch_sec[29]$_DFFE_PP_/CLK, at most 100, MISSED
   flat_timing: shift SS: worst setup slack 505.2 ps, met
   flat_timing: shift FF: worst hold slack -15.1 ps, MISSED

The skew at FF now misses (111.3 ps, 99.8 ps in run 20): the top's earliest
register at FF is 390.6 ps and the partitions' latest 501.9 ps. The top's
registers are balanced to the partitions' at SS, and the trunk's wire does
not scale from SS to FF as the cells do. ``make check-ir-maps`` read the
same drops as for run 20 (the grid did not change): VDD over 3% at 1.25
times peak load under seven partitions, worst 3.367% under ``u_port5``.
``make reset-sim`` passed (98 control outputs known in 24,930 samples).
``make scan-sim-top`` first failed to build, with a generated header of the
partition's block cut short while ``make reset-sim`` ran beside it. Its
second run built and found 3 of 67 chains wrong (the top's own, 64 to 66) in
the flip-flops' states, with every scan output right: the chain report had
been written again by the placement of the stopped rebuild above, in another
order. With the report of this run's own placement put back it passed: 67
chains, 89,748 flip-flops, 1,753 cycles.

``make -k metrics-fails reset-sim-fails scan-sim-port-fails`` then saw each
of the project's own checks fail on its bad input, on the databases and
sign-off outputs of runs 21 and 22, and the target ended without error.
``make handoff`` then gathered the GDS, LEF, Liberty, netlists, SPEF and
SDC of both levels into ``build/handoff``.
