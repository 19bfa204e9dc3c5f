pae_top, routed with the strip's logic fenced
=============================================

Run 13 of the table, the first top run to reach a detailed route. It uses the
outline of the partition's run 12 (174.96 x 174.96 um, a die of
748.98 x 378.54 um). The flow ran on 4 threads with three differences from
the committed files, each for this session only: Liberty views of the routed
partition of run 10 beside run 12's LEF (the placed partition's views give
``core_clk`` 2.56 pF and a clock path of 2.6 ns), the trunk's double width on
M2 to M7, and ``DETAILED_ROUTE_END_ITERATION=1`` on the command line.

A trial global route with no rip-up put a third of its overflow in cells just
inside the partitions' spine-facing edges. Rip-up clears these, except at the
trunk's leaves, whose double-width wires cannot enter a clock pin inside the
partition's obstruction:

.. code-block:: text

   H cap 0 use 200 ovf 200 at 110.0100 178.4100 net:clock_trunk_port4
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_port5

The top's logic is now held in the west strip by two fences during global
placement: the key derivation core across the spine's west end, and the
register block, crossing and scheduler south of it. The keep-outs are lifted
meanwhile, because the placer counts every blockage into each fence
(``GPL-0302``, target density -0.15). The leaves keep the default rule, and M5
and M7 are derated by 0.10, because about 1,000 nets cross the strip upwards.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - run 8
     - run 11
     - run 13
   * - nets across the spine at x = 50, 150, 250 um
     - 681, 888, 698
     - 397, 483, 381
     - 281, 390, 375
   * - worst setup slack after placement, ideal clocks
     - +102.0 ps
     - -145.1 ps
     - +1.5 ps
   * - gated branch of the key derivation core, spread
     - 90.1 ps
     - 448.2 ps
     - 13.3 ps
   * - global routing
     - stopped after 90 minutes
     - not run
     - no overflow after 18 iterations
   * - slack at global routing (setup, total, hold)
     -
     -
     - -34.6, -1,309.7, +8.4 ps
   * - router violations
     -
     -
     - 3,068 after two iterations
   * - final slack, extracted (setup, total, hold)
     -
     -
     - -99.4, -6,461.7, -15.1 ps

The first detailed route did not converge (15,486, 3,068, 2,621, 646, 552,
519, 478, 450 and 447 violations in its first nine iterations). At iteration
five, 214 of them were the kit's rule of rectangles only on the trunk's
double-width wires, 201 of those on M4 and M5, and most of the rest lay at the
spine's west end (x 24 to 28 um, y 181 to 198 um), where the midstates leave
the key derivation core past the corners of ``u_port0`` and ``u_port4``. The
database kept stops after two iterations. The committed trunk rule doubles
the width on M6 and M7 only, which has not been through a detailed route.

Sign-off could not read the final netlist at first, since the tree's delay
chains named a net after its buffer, which Yosys refuses. The hook now names
the net apart, and ``make -f flow/flow.mk top-net-names`` renamed the 198
such nets of this database before sign-off.

The top's ``signoff run`` on this database, with run 12's routed partition
views, had reached these results when the session ended (the command's own
lines, shortened):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  design       14 of 14 items passed, 83 s
   FAIL  structure    5 of 6 items passed, 83 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   PASS  grid         7 of 7 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 315 s
   FAIL  electrical   1 of 13 items passed, 316 s
           fail slew/func/SS: 2258 pins over; worst u_distribute/u_keygen/u_sha_core/_17854_/A 9.749 ns (at most 0.32)
   FAIL  slack        25 of 30 items passed, 317 s
           fail setup/func/SS: -0.11307 ns (at least 0), u_distribute/u_keygen/u_sha_core/busy$_SDFF_PN0_/QN to u_distribute/u_keygen/key_held[33]$_DFFE_PP_/D
           fail hold/func/FF: -0.067142 ns (at least 0), p5_rxi_data[10] to u_port5/rxi_data[10]; 2465 of 11035 endpoints miss
   PASS  corners      11 of 11 items passed, 318 s
   FAIL  crossings    1 of 2 items passed, 951 s
           fail unlisted/func: 876 crossings with no [[crossing]] entry
   PASS  equiv        6 of 6 items passed, 1412 s
   FAIL  lvs          6 of 7 items passed, 1796 s
           fail shorts: 135 shorts: VDD to VSS to clknet_leaf_5_clock_tap_strip2 to cmd_idle, ...
   PASS  macros       7 of 7 items passed, 2110 s

Not checked: a converged detailed route, the rest of the top's sign-off, IR
drop at the bumps, the flat timing, the IR maps, the channel widths on this
database and the top's scan shift.
