pae_top on the partition of run 28, spine registers held through placement (run 29)
=====================================================================================

Run 29 is the top built from its floorplan by the redo targets
(``top-redo-floorplan``, ``-place``, ``-cts``, ``-grt``, ``-drt``,
``-eco``, ``-final`` and ``top-net-names`` of ``flow/flow.mk``) on
8 threads at commit 0a05f85, on the views of run 28, at the outline of run
27. Its synthesis was taken from a trial build of the same day, from the
same RTL and synthesis settings as run 27. The changes since run 27, each at
a cause found on run 27's databases:

- West-edge ports more than 20 um north or south of the spine, whose nets
  run into the spine, get a buffer where the west strip meets the spine
  (120 buffers); in run 27 six such scan inputs crossed ``u_port0`` and
  ``u_port1`` on M7 and broke the slew limit.
- A clock tap far from the trunk is driven by a chain of repeaters of at
  most 140 um (``clock_tap_strip0``: 3 repeaters over 325.1 um).
- The seven clock repeaters added after the tree are joined to the supply
  before they are held from repair (run 27: 14 supply pins on no net).
- The spine's 89 configuration and reset registers are held at the spine's
  centre, (325.6, 189.3) um, through global placement and freed after it,
  so that their fanout cones follow (run 27 moved them after placement and
  left the fanout at the strip: -63.7 ps on the core reset).
- The partitions' views take each input's setup and hold constraint from
  the derated timer (1,444 raised at each corner).

A trial of the trunk with the quarter buffers driving the partitions' clock
pins directly, without a buffer beside each pin, read 408 ps of slew and
135 ps of wire delay at ``u_port1/core_clk`` after global routing; the
buffer beside each pin stays (commit 0a05f85).

.. code-block:: text

   [INFO FLW-0952] spine registers: 89 held at (325.6, 189.3) um
   [INFO FLW-0939] port corners: 120 buffers at (20.0, 189.3)
   [INFO FLW-0937] 11 taps driven by repeaters on the trunk
   [INFO FLW-0941] partition clock pins: mean 327.3 ps, spread 0.9 ps, plus 235.4 ps inside; top target 562.6 ps
   [INFO FLW-0940] after global routing, the flow's repair, M7 at 0.25 fF/um: 24 slew and 0 capacitance violations, setup 0.4 ps, hold 8.2 ps
   [INFO FLW-0940] after global routing, a second design repair at wider margins: 19 slew and 0 capacitance violations, setup 0.4 ps, hold -6.0 ps
   [INFO FLW-0940] after global routing, 1 drivers sized up: 0 slew and 0 capacitance violations, setup 0.4 ps, hold -6.0 ps
   [INFO FLW-0960] ECO: before, 0 slew and 0 capacitance violations, worst setup 34.27 ps, worst hold -7.96 ps
   [INFO FLW-0964] ECO: 8 cells swapped, 20 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 34.27 ps, worst hold -7.96 ps

The hold figures at global routing include the flow's 25 ps of hold
uncertainty; the routed stage's are against sign-off's 8 ps. Global routing
had no overflow, and detailed routing reached 0 violations in its fifth
iteration (14,036, 2,110, 1,746, 36, 0) in 18.9 minutes.

Hold at the partitions' flow-control inputs
-------------------------------------------

A first sign-off of the routed database (``--only`` the timing groups, grid
and IR) passed setup, slew, capacitance, grid and IR, and failed hold at FF:
-8.0 ps from ``p1_txo_ready`` to ``u_port1/txo_ready``, 20 endpoints in all:
``txo_ready`` and ``rxo_ready`` of ``u_port0``, ``u_port1``, ``u_port4`` and
``u_port5`` (-3.9 to -8.0 ps, with 44 to 62 ps of setup at SS) and twelve
of the scheduler's time registers (up to -2.9 ps). The flow-control inputs
have only their port buffer at the top, and the views now ask about 95 ps
of hold at FF there. The flow's own hold repair at global routing had them
inside its margin, and the second design repair, which runs after it
(254 buffers, 51 cells resized), took the worst hold from +8.2 to -6.0 ps;
nothing repairs hold after it. Three attempts, none of them kept:

- a hold repair after the second design repair on the global route's
  parasitics stopped with EST-0104 (inconsistent parasitics state), inside
  an incremental route and outside one;
- the same on the placement's estimate inserted 9,690 buffers and stopped
  with RSZ-0060, since that estimate reads the clock tree very differently;
- a routed stage (``flow/pae_top/hold_insert_eco.tcl``) put one ``BUFx2``
  before each of 38 endpoints below 3 ps, legalized them with every other
  cell locked, and routed them again to 0 violations; sign-off then read
  ``clock_trunk_quarter_ew_net`` with partial parasitics, ``u_port7``'s
  ``txo_ready`` at -7.5 ps and ``port_end_026963/A`` at 0.3236 ns of slew.
  The stage is kept out of the flow until that is traced.

Run 29's database as built without the third attempt is the one signed off
below.

Sign-off
--------

``signoff run signoff/pae_top.toml -j 14 --record`` (48 minutes, after the
partition's sign-off of run 28 had passed):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   13 of 13 items passed, 96 s
   OPEN  slack        28 of 30 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 821 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 2703 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN pae_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 29
   * - setup at SS
     - -63.7 ps (core reset)
     - +34.4 ps
   * - hold at FF
     - +4.5 ps
     - -8.0 ps (20 endpoints, pending)
   * - hold at SS
     - +37.9 ps
     - +35.0 ps
   * - pins over the slew limit
     - 7
     - 0
   * - supply pins on no net
     - 14
     - 0
   * - static IR drop at peak load, VDD and VSS
     - not computed
     - 1.42% and 1.60%
   * - cell area (um2)
     - 5,637
     - 5,519
   * - power (mW)
     - 385.2
     - 385.3

The flat timing over runs 28 and 29 is in ``runs/flat_timing_2.rst``. The
pictures ``pae_top_29_cells.png`` and ``pae_top_29_strip.png`` are drawn from
this run's final database by
``make -f flow/flow.mk top-pictures TOP_PICTURE_RUN=29``.
