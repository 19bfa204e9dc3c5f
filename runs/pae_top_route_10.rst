pae_top hold at the flow-control inputs, and the tap repeaters on the trunk's rule (runs 30 to 33)
===================================================================================================

Runs 30 to 33 restart the top of run 29 from its clock tree database (run 31
from its placement), on run 28's views, 8 threads (runs 31 and 33 on 6), by the redo
targets of ``flow/flow.mk``. They deal with the hold miss of run 29 at FF on
the partitions' flow-control inputs and the scheduler's time registers.

Hold buffers at global routing (run 30)
---------------------------------------

In run 29 the second design repair at global routing undid part of the
flow's hold repair before it. A timing repair after it stops with EST-0104
(inconsistent parasitics state) when it follows the size-up, whose estimates
run inside an incremental route. Run 30 therefore puts its own hold buffers
in after the second design repair and ahead of the size-up: each endpoint
below the flow's 10 ps margin (with the flow's 25 ps hold uncertainty) gets
one ``BUFx2`` before its pin, a round at a time, unless its setup slack is
under 25 ps.

.. code-block:: text

   [INFO FLW-0940] after global routing, a second design repair at wider margins: 19 slew and 0 capacitance violations, setup 0.4 ps, hold -6.0 ps
   [INFO FLW-0981] hold buffers: round 0, 41 endpoints below 10.0 ps, worst hold now 6.1 ps, setup 0.4 ps
   [INFO FLW-0981] hold buffers: round 1, 2 endpoints below 10.0 ps, worst hold now 10.0 ps, setup 0.4 ps
   [INFO FLW-0983] hold buffers: 43 inserted, 0 endpoints left for their setup slack

The routed database read otherwise. The threshold-voltage stage, whose
extraction agreed with sign-off to the picosecond on run 29, read

.. code-block:: text

   [INFO FLW-0960] ECO: before, 1 slew and 0 capacitance violations, worst setup 35.73 ps, worst hold -9.36 ps
   [INFO FLW-0964] ECO: 11 cells swapped, 18 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 30.88 ps, worst hold -9.36 ps

on the same endpoints as run 29: ``txo_ready`` of ``u_port1``, ``u_port5``,
``u_port0`` and ``u_port4`` at -9.4 to -7.8 ps (setup 45.6 to 46.9 ps at SS),
their ``rxo_ready`` at -6.8 to -5.3 ps (setup 62 to 63 ps), and ten of the
scheduler's time registers down to -2.1 ps. The global route's estimate had
read all of them above its margin, so on these paths it is at least 36 ps
kinder to hold than the extraction.

Hold feedback from the routed top (run 32)
------------------------------------------

``make -f flow/flow.mk top-hold-feedback`` (``flow/pae_top/hold_feedback.tcl``)
times the routed database as sign-off does and lists each endpoint below 3 ps
at FF with the ``BUFx2`` it needs (14 ps each at FF, 35 ps of setup each at
SS, and at least 10 ps of setup left). The list of run 30 is committed as
``flow/pae_top/hold_feedback.txt``: 35 endpoints, one buffer each. Global
routing puts these buffers in before its own hold round, so the detailed
route sees them as any other cell. The routed insertion stage of run 29 is
removed: its detailed route had rerouted the trunk as well, and left
``clock_trunk_quarter_ew`` with 1.6 um of its 92 um of wire in the database,
which sign-off read as partial parasitics.

.. code-block:: text

   [INFO FLW-0984] hold feedback: 35 buffers before the endpoints of flow/pae_top/hold_feedback.txt
   [INFO FLW-0983] hold buffers: 43 inserted, 0 endpoints left for their setup slack
   [INFO FLW-0940] after global routing, 1 drivers sized up: 0 slew and 0 capacitance violations, setup -21.5 ps, hold 10.0 ps

The estimate's setup of -21.5 ps is on the same flow-control inputs, which it
reads about 30 ps worse than the extraction does.

The routed database of run 32 gained 8.7 ps of hold at FF on
``u_port1/txo_ready`` for 20.8 ps of setup at SS, short of the 9.4 ps it
needed: -0.62 ps there and -0.47 ps on ``u_port5/txo_ready``, setup
+25.0 ps. A sign-off run on it (stopped once the timing groups had
reported) read the same two endpoints at -0.6 ps and passed every other
group up to LVS.

Run 33 takes the same endpoints with an ``HB1xp67`` delay cell in place of
the ``BUFx2`` (about 6 ps more at FF for 15 ps more at SS with a 3 fF load),
the list written again from run 30 at a 2 ps margin (32 endpoints, one cell
each). The threshold-voltage stage then read hold inside the margin and
gave the four ``txo_ready`` delay cells and their port buffers SLVT twins for
setup, which left hold where it was:

.. code-block:: text

   [INFO FLW-0960] ECO: before, 1 slew and 0 capacitance violations, worst setup 2.06 ps, worst hold 1.95 ps
   [INFO FLW-0963] ECO: hold_feedback_027266 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL for setup, 0 slew and 0 capacitance violations, worst setup 12.32 ps, worst hold 1.95 ps
   [INFO FLW-0963] ECO: input868 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for setup, 0 slew and 0 capacitance violations, worst setup 14.82 ps, worst hold 1.95 ps
   [INFO FLW-0964] ECO: 16 cells swapped, 0 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 14.82 ps, worst hold 1.95 ps

Detailed routing of run 33 reached 0 violations in 23.0 minutes on 6
threads (run 30 ended its route with 2 violations, run 32 with none).

Sign-off of run 33 first ran with the hold row of ``signoff/pending`` still
in place, and every group passed but that row's own check, which asks for
the row to go once nothing fails under it:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 107 s
           fail pending/hold/*: nothing fails under the pending row pae_top:slack:hold/*: remove the row

With the row removed (commit 14c27fa), ``signoff run signoff/pae_top.toml
-j 14 --record`` read

.. code-block:: text

   PASS  slack        30 of 30 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 98 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 4595 s
   figures: ... setup_slack_ns=0.014821 hold_slack_ns=0.001951 timed_endpoints=26640 ...
   SIGNOFF PASS pae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The IR drop is that of run 29 (VDD 1.42%, VSS 1.60% at peak load). Over the
hierarchy (``runs/flat_timing_3.rst``) hold at FF is met (+2.0 ps) and setup
at SS misses by 0.9 ps on the same flow-control inputs, which the top's
sign-off reads at +14.8 ps through the partition's view.

The tap repeaters on the trunk's rule (run 31)
----------------------------------------------

The taps far from the trunk are driven by repeater chains (run 29: 11
repeaters). Their nets had no rule of their own, and sign-off of run 29 read
0.15 to 0.23 fF/um on them against about 0.11 fF/um on the trunk's runs, with
up to 43 um of M2 and 82 um of M4 on the first net of a chain. The strip
taps' registers came 35 to 44 ps after the partitions' latest register. Run
31 gave those nets the trunk's rule (double spacing, triple width on M6 and
M7) and was built again from the placement of run 29. The tree, its delay
chains and the estimate were unchanged (the estimate does not see the rule).
Clock arrivals at SS on the routed database, from the extraction of the
threshold-voltage stage:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 30
     - run 31
   * - partition clock pins
     - 358.9 to 377.8 ps
     - 344.9 to 364.0 ps
   * - the top's registers on ``core_clk``
     - 574.1 to 669.1 ps (mean 621.2)
     - 547.7 to 608.8 ps (mean 581.8)
   * - latest top register
     - ``u_handshake/core_data1[13]``
     - ``u_distribute/u_keygen/inner_mid[74]``
   * - worst setup, routed stage
     - +30.9 ps
     - +51.5 ps
   * - worst hold at FF, routed stage
     - -9.4 ps (18 endpoints)
     - -25.9 ps (16 endpoints)
   * - pins over the slew limit, routed stage
     - 0
     - 5 (port-end buffers)

With the partition's own tree as in run 28's flat timing (190.4 to 249.0 ps
from its pin at SS), run 31 puts the partitions' registers at about 535 to
613 ps and the top's inside that span, so over the hierarchy the insertion
delay would be about 613 ps and the skew about 78 ps (run 29: 666.2 and
121.3 ps). These are estimates from the top's extraction and the partition's
figures of run 28; no flat timing ran on run 31.

Run 31 is not kept. Its hold at the flow-control inputs fell to -25.9 ps,
because the inputs' budgets count from the top's mean register arrival,
which came 39 ps earlier, while the partition pins came 14 ps earlier. The
partition asks about 95 ps of hold at FF after its clock pin on
``txo_ready`` (its own tree is slower than the input's path to its first
register), so the top must delay the input by about 29 ps at FF, which costs
about 61 ps of its 69 ps of setup at SS. The budget that the partition is
built with, an input arriving no earlier than its own mean register, does
not hold against the top's clock: the fix is in the partition's input hold
budget and its own repair, which needs the partition built again.
