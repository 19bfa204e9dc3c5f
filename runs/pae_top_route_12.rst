pae_top with its register branches balanced on extracted arrivals (run 38)
==========================================================================

Run 38 is both levels built whole by the make targets of ``make signoff``
(``port-final``, ``port-views``, ``top-final``, ``top-net-names``) from an
empty build folder on a new machine, on 8 threads, at commit 174815b. The
partition's RTL, flow and stage ``5_ready`` are those of run 37, and it came
out the same: 3,268 and 248 hold buffers, detailed routing from 20,654
violations to 0 in its seventh iteration, and the same two ECO lines
(``runs/pae_top_route_11.rst``):

.. code-block:: text

   [INFO FLW-0964] ECO: 0 cells swapped, 0 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 10.88 ps, worst hold 5.79 ps
   [INFO FLW-0964] ECO: 32 cells swapped, 1 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 10.88 ps, worst hold -2.11 ps

The top differs from run 36's by the list ``flow/pae_top/clock_balance.txt``,
which global routing applies before its repairs.

Cause
-----

Run 36's clock tree, built anew on the mended RTL, put the top's register
branches apart from the partitions' registers once sign-off extracted the
routed top. ``make clock-stages`` on run 37's sign-off read each branch's
registers (late arrival, ps):

.. list-table::
   :header-rows: 1

   * - branch (tap)
     - registers
     - delay buffers
     - SS
     - FF
   * - ``clock_gate_tap0`` (key derivation core, gated)
     - 1,128
     - 8
     - 568.1 to 592.3
     - 392.1 to 414.5
   * - ``clock_tap_strip0``
     - 339
     - 14
     - 681.2 to 689.9
     - 487.1 to 495.9
   * - ``clock_tap_strip1``
     - 895
     - 15
     - 654.3 to 667.3
     - 458.8 to 471.9
   * - ``clock_tap_strip2``
     - 376
     - 16
     - 633.9 to 646.0
     - 438.1 to 449.4
   * - ``clock_tap_strip3``
     - 141
     - 16
     - 647.0 to 653.6
     - 454.2 to 460.1
   * - ``clock_tap_spine0`` to ``3``
     - 387
     - 18 to 23
     - 606.7 to 633.9
     - 413.9 to 441.6
   * - the partitions' registers
     - 8 partitions
     -
     - 559.1 to 642.5
     - 417.5 to 484.0

A delay buffer of the chains (SLVT ``BUFx4f``) took 15.3 ps at SS and 9.5 ps
at FF (16.9 and 9.9 ps on the gated branch). The west strip's first, second
and fourth taps came after the partitions' latest register at both corners,
and the gated branch before their earliest at FF, so the FF skew was the top's
own spread, 392.1 to 495.9 ps.

Change
------

The strip's taps 0, 1 and 3 lose 3, 2 and 1 buffers and the gated branch
gains 3. Before it was built, the change was timed on run 37's sign-off
inputs with the chains' outputs moved by ``set_assigned_delay`` by the
buffers' delays: the top's worst setup (+13.7 ps at SS) and hold (+2.0 ps at
FF, at ``txo_ready``) stayed, and so did its mean register arrival (588.9 ps
at SS, 413.7 ps at FF), from which the partitions' ``txo_ready`` window is
counted, within 1.4 ps. A larger cut at the strip would have moved the mean
and the window. Global routing of run 38 logged:

.. code-block:: text

   [INFO FLW-0957] clock balance: clock_tap_strip0, 14 delay buffers, now 11
   [INFO FLW-0957] clock balance: clock_tap_strip1, 15 delay buffers, now 13
   [INFO FLW-0957] clock balance: clock_tap_strip3, 16 delay buffers, now 15
   [INFO FLW-0957] clock balance: clock_gate_tap0, 8 delay buffers, now 11
   [INFO FLW-0958] clock balance: 4 branches changed, from flow/pae_top/clock_balance.txt
   [INFO FLW-0981] hold buffers: round 0, 28 endpoints below 10.0 ps, worst hold now 5.9 ps, setup -22.8 ps
   [INFO FLW-0983] hold buffers: 31 inserted, 0 endpoints left for their setup slack
   [INFO DRT-0199]   Number of violations = 16718.      (first iteration, then 3594, 3497, 458, 147, 121, 38, 1, 1, 0)
   [INFO FLW-0964] ECO: 14 cells swapped, 3 hold endpoints below 0, 1 slew and 0 capacitance violations, worst setup 24.15 ps, worst hold -0.87 ps

Global routing took 35 minutes and detailed routing 58 minutes (59.7 with
its stage) on this machine, which ran slower than the one of runs 35 to 37:
the partition's detailed routing took 96 minutes against 51.7.

Result
------

``signoff run signoff/pae_top.toml --only timing,crossings`` (its own
``--out``) on run 38's top passed slack (30 of 30 items), crossings,
corners and parasitics, and failed the electrical check at one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst port_end_128957/A 0.3825 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst port_end_128957/A 0.3501 ns (at most 0.32)

Its slack figures beside run 37's sign-off: setup +24.1 ps at SS (run 37:
+13.7 ps at ``p4_txo_ready``) and hold +1.5 ps at FF, at ``p0_txo_ready``
into ``u_port0`` (run 37: +2.0 ps at ``p6_txo_ready``). The top's mean
register arrival, from which the partitions' ``txo_ready`` window counts,
is 590.9 ps at SS and 414.8 ps at FF (run 37: 588.9 and 413.7 ps), so the
partition's stage ``5_ready`` keeps its window (600 ps, -28 ps) and was not
set again; the hold at ``txo_ready`` is 0.5 ps closer to its limit than in
run 37.

``port_end_128957`` is the port buffer of ``scan_out[55]`` at the west edge,
(3.1, 349.9) um, driven by ``port_corner_10616559`` at (21.3, 187.9) um, so
about 180 um of wire in the west strip with one ``BUFx4f``. The routed ECO
(``flow/tcl/drv_eco.tcl``) saw it at its own limit of 300 ps and swapped
the driver to SLVT, which was not enough. In run 37 no pin missed the
limit; how this path was placed and routed there was not compared. The full ``signoff run signoff/pae_top.toml --record`` of run 38
was started after the partition's (11 jobs, at 03:07 UTC) and reports the
same electrical miss. 43 minutes in, its lock, design, placement, size,
structure, grid, macros, equivalence, RTL, LVS, parasitics, corners,
crossings and slack checks had passed, and it had not ended when this
record was written, so run 38's top has no sign-off verdict of its own,
and its DRC, IR drop, power, bench, coverage and mutant checks are not
read.

The partition's ``signoff run signoff/pae_port.toml --record`` (6 jobs,
106 minutes, beside the top's flow) ended in ``SIGNOFF PASS pae_port`` with
the figures of run 37 (setup +10.9 ps at SS, hold +5.8 ps at FF, 47.9 mW).

``make check-flat-timing`` on the two sign-off folders (the top's from the
``--only timing,crossings`` run), before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - run 37
     - run 38
   * - insertion delay, SS (at most 595 ps)
     - 689.9 ps (``u_handshake/core_data1[2]``)
     - 650.2 ps (``u_distribute/u_keygen/u_sha_core/window[8][12]``), missed
   * - skew, SS (at most 100 ps)
     - 130.8 ps, missed
     - 88.4 ps
   * - insertion delay, FF
     - 495.9 ps
     - 485.8 ps (``u_port4/u_cfg/rx_replay[10]``)
   * - skew, FF (at most 100 ps)
     - 103.8 ps, missed
     - 76.4 ps
   * - the top's registers, SS
     - 568.1 to 689.9 ps
     - 600.5 to 650.2 ps
   * - the partitions' registers, SS
     - 559.1 to 642.5 ps
     - 561.8 to 644.5 ps
   * - the top's registers, FF
     - 392.1 to 495.9 ps
     - 409.4 to 453.9 ps
   * - setup, ``func``, SS
     - +10.9 ps
     - +10.9 ps
   * - hold, ``func``, SS and FF
     - +25.4 and +2.7 ps
     - +25.4 and +5.2 ps
   * - the top's mean register arrival, SS
     - 588.9 ps
     - 590.9 ps

.. code-block:: text

   flat_timing: func SS: core_clk insertion delay 650.2 ps at u_distribute/u_keygen/u_sha_core/window[8][12]$_DFF_P_/CLK over 92402 registers, at most 595, MISSED
   flat_timing: func SS: core_clk skew 88.4 ps, earliest at u_port3/u_cfg/stage[281]$_DFF_P_/CLK, at most 100, met
   flat_timing: func FF: core_clk insertion delay 485.8 ps at u_port4/u_cfg/rx_replay[10]$_SDFFE_PN0P_/CLK over 92402 registers, at most 595, met
   flat_timing: func FF: core_clk skew 76.4 ps, earliest at u_distribute/east_rdata[56]$_DFF_P_/CLK, at most 100, met
   flat_timing: func FF: PASS

The check passes at FF in both modes and fails at SS on the insertion delay
alone (the shift mode reads the same clock figures, with setup +353.2 ps
and hold +25.4 ps at SS and +626.6 and +5.2 ps at FF). The make target
therefore still stops with an error. The partitions' registers at FF are at
419.6 to 485.8 ps (run 37: 417.5 to 484.0 ps).

The four runs of the script were started by hand, side by side, with the
make target's variables and the top's folder of the ``--only`` run; the
make target itself ran the ``func`` SS run before it was stopped for time.

The branches of run 38 (``make clock-stages``, late arrival, ps):

.. list-table::
   :header-rows: 1

   * - branch (tap)
     - delay buffers
     - SS
     - FF
   * - ``clock_gate_tap0``
     - 11
     - 630.0 to 650.2
     - 435.1 to 453.9
   * - ``clock_tap_strip0``
     - 11
     - 613.7 to 622.2
     - 438.5 to 445.7
   * - ``clock_tap_strip1``
     - 13
     - 613.7 to 628.4
     - 431.8 to 445.0
   * - ``clock_tap_strip2``
     - 16
     - 633.4 to 647.6
     - 437.8 to 451.4
   * - ``clock_tap_strip3``
     - 15
     - 632.1 to 638.9
     - 444.5 to 451.2
   * - ``clock_tap_spine0`` to ``3``
     - 18 to 23
     - 600.5 to 642.4
     - 409.4 to 448.7

The gated branch came about 58 ps later at SS and 40 ps later at FF for its
three buffers, where the chain's step gave 51 and 30 ps: the branch's
buffers were placed at the tap and the detailed placement and the repairs
after them moved its wire. It now holds the latest register at SS, and the
strip's taps 0 and 1 come out earlier than their step predicted. The
insertion delay at SS stays over the limit of 595 ps, which the clock's
entry at the southwest corner does not allow (specification, Clock plan).

In the partition's table ``make clock-stages`` stopped with ``invalid
command name "NULL"`` at line 358 of ``scripts/clock_stages.tcl`` after
the top's tables at SS were written; the FF table of the top was written by
the script run alone. This fault is open.

Open
----

- The slew at ``port_end_128957/A`` (``scan_out[55]``) misses the Liberty
  limit at every corner, and run 38's top is not signed off.
- The full sign-off of run 38's top has not ended: DRC, LVS, IR drop,
  power, SLVT share, the scan and BIST runs on its netlist and the hand-off
  views were not run on it. The signed-off design remains run 37.
