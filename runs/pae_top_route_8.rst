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

TOP_RESULTS
