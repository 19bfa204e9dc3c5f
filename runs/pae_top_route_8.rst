pae_top at the 53% outline, with the strip taps repeated (run 27)
=================================================================

Run 27 is the top built on an empty build folder by
``make -f flow/flow.mk port-views top-final top-net-names`` on 8 threads, on
the partition of run 26, at the outline that the die-area goal holds:
742.068 x 378.540 um (750.708 x 382.860 um up to run 25). The pad sources of
sign-off were generated again for that die (``make -f flow/flow.mk
top-sources``). The changes since run 25, each at a cause found on run 25's
databases:

- The tree builder moves a tap to the centre of its registers, so the
  strip's taps hung on ``clock_trunk_middle`` by up to 330 um of wire. A tap
  more than 30 um off the trunk's run is now driven by a ``BUFx16f``
  repeater at the nearest point of the run (``post_cts.tcl``); the middle
  stage's net keeps only stubs. The trunk record of runs 21 and 25 found
  that net at 84.6 fF, four times any other stage's.
- ``fabric_clk`` is driven from its port by a repeater, since its root
  buffer stood 176 um away at its registers.
- Each tap's branch is balanced by its latest register, not its mean, to
  the partitions' latest.
- The spine's configuration and reset registers (89) are placed at the
  centre of the partitions' configuration pins after global placement.
- Global routing's second repair takes M7 at 0.25 fF/um, as sign-off's
  extraction read a signal wire among the M7 straps in run 25 (68.0 fF
  where the estimate gave 41.2 fF), and the capacitance margin is 45%.
- The routed stage repairs hold to 5 ps at FF.

The first try stopped at the end of global routing, after 39 minutes: the
size-up of drivers still over a limit reached the strip tap's repeater,
which is held from repair (ODB-0368). The size-up now skips such cells, and
global routing ran again from the clock tree's database.

.. code-block:: text

   [INFO FLW-0952] spine registers: 89 placed at (325.6, 189.3) um
   [INFO FLW-0936] clock_trunk_clock_tap_strip0 drives clock_tap_strip0, 325.4 um from clock_trunk_middle
   [INFO FLW-0937] 6 taps driven by repeaters on the trunk
   [INFO FLW-0938] clock_fabric_port drives fabric_clk's tree from the port
   [INFO FLW-0941] partition clock pins: mean 327.8 ps, spread 0.9 ps, plus 235.2 ps inside; top target 563.0 ps

Run 25 read 336.2 ps at the partition pins and 259.2 ps inside in the same
estimate, a target of 595.3 ps.

Global routing had no overflow (17.06% of the tracks) and detailed routing
reached 0 violations in its ninth iteration (14,975, 2,661, 2,320, 172, 35,
10, 2, 2, 0) in 35.9 minutes at 8.9 GB. The clock tree took 19.6 minutes and
global routing 37.9, most of it the flow's own timing repair, and the tree's
repair added 7,264 hold buffers (228 more at global routing). The routed
stage read:

.. code-block:: text

   [INFO FLW-0960] ECO: before, 7 slew and 0 capacitance violations, worst setup -63.72 ps, worst hold 4.40 ps
   [INFO FLW-0964] ECO: 26 cells swapped, 0 hold endpoints below 0, 7 slew and 0 capacitance violations, worst setup -63.72 ps, worst hold 4.50 ps

Sign-off (``signoff run signoff/pae_top.toml -j 14 --record``):

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 142 s
           fail pins: 14 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_trunk_clock_tap_strip1/VDD, ...
   FAIL  electrical   7 of 14 items passed, 148 s
           fail pending/capacitance/*: nothing fails under the pending row pae_top:electrical:capacitance/*: remove the row
           fail slew/func/SS: 7 pins over; worst wire18039/A 0.4189 ns (at most 0.32), wire18053/A 0.4165 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 149 s
           fail setup/func/SS: -0.06372 ns (at least 0), u_distribute/port_rst_n$_DFF_P_/QN to u_port7/core_rst_n; 4 of 10980 endpoints miss, by 0.1905 ns in all
   PASS  lvs          7 of 7 items passed, 1000 s

The run's IR and DRC checks had not ended when this record was written, so
it has no verdict line and runs/signoff.csv keeps run 25's figures for the
top; every other check passed. At FF over the hierarchy setup, hold
(+0.1 ps), insertion delay (501.7 ps) and skew (85.4 ps) pass.

Three faults of this run's own changes show there:

- The spine registers moved to the centre, but the inverter and buffers of
  their fanout stayed at the strip, so the core reset ran from the centre
  to the strip and back out to ``u_port7``: -63.7 ps at SS in sign-off
  (run 25 passed at +10.5 ps), and -87.4 ps over the hierarchy, with the
  configuration inputs of ``u_port3`` at -17.0 ps. The move is taken out of
  the flow again; moving a register must take its fanout cone with it.
- The repeaters were held from repair before ``global_connect`` ran, which
  skips held cells, so their 14 supply pins were left on no net. The flow
  now connects them first.
- The strip tap farthest from the trunk, ``clock_tap_strip3``, reads
  0.381 ns at its input at the end of its repeater's 270 um run; one
  repeater every 150 um or so is needed there.

The capacitance miss of run 25 is gone (margin 45%), and so are the slew
misses of the other strip taps and of ``clkbuf_0_fabric_clk/A``. Six signal
nets over the partitions on M7 still break the slew limit (up to 0.419 ns):
the global-route repair, now taking M7 at 0.25 fF/um, saw them but could
not split them, since no cell stands over a partition.

Over the hierarchy (``make check-flat-timing``, runs 26 and 27, func at SS):

.. list-table::
   :header-rows: 1

   * - figure
     - runs 21 and 25
     - runs 26 and 27
   * - partitions' registers (ps)
     - 547.6 to 623.3
     - 555.5 to 634.2
   * - the top's registers (ps)
     - 574.4 to 649.5
     - 596.1 to 683.6
   * - insertion delay (ps, at most 595)
     - 649.5
     - 683.6
   * - skew (ps, at most 100)
     - 101.9
     - 128.1
   * - worst setup (ps)
     - -6.2 (core reset)
     - -87.4 (core reset)
   * - worst hold (ps)
     - +1.7
     - +25.0

The first designed attempt on the insertion delay made it worse. The
partitions' own tree came about 20 ps shorter, but their clock pins arrive
later than in run 25, and the west half of the H-tree (``u_port0``,
``u_port1``, ``u_port4``, ``u_port5``) about 20 ps later than the east half,
where run 25's pins were within 7 ps; the cause is not yet found. The
latest register is the key derivation core's (``inner_mid[10]``, behind
its clock gate's tap), which the flow's estimate put at 566.4 ps against
its target of 563.0, and the flat timing 49.4 ps after the partitions'
latest.
The estimate of the gated branch is therefore not good enough to balance
by, and the next attempt needs the branch measured on the routed database.
The flow-control input ``txo_ready``, which read -26.9 ps over the hierarchy
on runs 21 and 25, reads +9.1 ps, since the top's registers no longer come
after the partitions' mean by their whole spread.

