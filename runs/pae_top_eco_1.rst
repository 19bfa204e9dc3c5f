pae_top, a buffer ECO on the routed top
=======================================

Not a row of the table: trials of the stage ``flow/pae_top/route_eco.tcl``
on copies of the routed and filled databases of runs 20 and 22, on 6
threads. The stage runs in the flow only with ``TOP_ROUTE_ECO=1``. The
machine that ran the first trial was replaced before its logs were kept, so
the figures of that trial are those noted while it ran, not the tools' own
lines; the second trial's are the tools' own.

Why a buffer ECO
----------------

Run 20's sign-off missed slew on 11 pins at SS (long nets between repair
buffers, and three scan output ports) and hold at FF by 31.5 ps on 8
flow-control inputs of the partitions. The threshold-voltage stage
(``flow/tcl/drv_eco.tcl``) cannot mend either: the slew pins' drivers are
already the strongest of their family, and the hold paths need more delay
than a slower twin gives (record of run 20). The repair at global routing
did not see the hold miss, since its estimate put the partitions' clock pins
at about 285 ps at SS where sign-off reads 361 to 375 ps.

A flow-only margin was tried first and dropped: a minimum input delay
55 ps lower on the partitions' stream inputs in the flow's functional SDC.
The repair after the clock tree then inserted 7,928 hold buffers, reached
the resizer's limit on buffer count (RSZ-0060) and still left
``u_port4/txo_ready`` at -75.7 ps: the ready inputs' paths are limited by
setup as well, and the stream inputs are wide buses that each took buffers.

The stage
---------

The stage works on the routed database from its own extraction, in two
sessions, since an extraction reorders the database's wires (record of the
partition's hold repair, run 18): the first extracts with the final report's
rules and writes SPEF; the second reads it at both corners with the
functional SDC as sign-off reads it, buffers every output port over its
slew limit at the port, runs the design repair (10% slew and capacitance
margins) and the hold repair (5 ps margin, no pin swaps, no buffer removal,
no gate cloning), legalizes only the new and resized cells with every other
cell locked, removes the wires of every net that touches such a cell, and
routes those nets again, globally and in detail, before the fill goes back.

Result on run 20's database
---------------------------

The analysis repeated exactly in two sessions:

.. list-table::
   :header-rows: 1

   * - figure
     - as routed
     - after the ECO (new wires estimated)
   * - slew and capacitance violations, SS
     - 11 and 0
     - 0 and 0
   * - worst hold, FF
     - -29.56 ps (8 endpoints)
     - +5.09 ps
   * - worst setup, SS
     - +38.41 ps
     - +13.23 ps
   * - cells added or resized
     -
     - 41 (3 port buffers, 13 slew buffers, 25 hold buffers)
   * - nets routed again
     -
     - 73 (32 with wires removed)

The stage's hold figure is its own, from both corners in one session
(sign-off read -31.5 ps). The setup figure after the ECO takes the new nets
at a wire-load estimate (EST-0027), so it is not a sign-off figure; a setup
margin on the hold repair would protect it and was not tried.

The detailed route did not converge. Its first iteration walked the whole
die (about 12 minutes) and left 530 violations, then 23, 17 and 14, and it
stayed at 14 from about the fifth iteration to the sixteenth, about 1.5
minutes each, when it was stopped. A second try, limited to six iterations
with a report after each, was cut off when the machine was replaced, so
where the 14 lie and what they are is not known.

Result on run 22's database
---------------------------

Run 22 is the top rebuilt by the make targets. The stage ran on a copy of
its routed and filled database with the make target
(``TOP_ROUTE_ECO=1``), with the detailed route held to ten iterations and a
report after each (``PAE_ECO_DRT_ARGS``). Its lines:

.. code-block:: text

   [INFO FLW-0970] route ECO, as routed: 13 slew and 0 capacitance violations, worst setup 50.92 ps, worst hold -36.27 ps, 10 hold endpoints below 0
   [INFO FLW-0972] route ECO: 2 output ports got a buffer at the port
   [INFO FLW-0970] route ECO, after the design repair: 0 slew and 0 capacitance violations, worst setup 50.92 ps, worst hold -36.27 ps, 10 hold endpoints below 0
   [INFO FLW-0970] route ECO, after the hold repair: 0 slew and 0 capacitance violations, worst setup 15.04 ps, worst hold 2.80 ps, 0 hold endpoints below 0
   [INFO FLW-0973] route ECO: 49 new or resized cells, 86 nets to route again, 37 of them with wires removed

Detailed routing went from 681 violations to 34, 23, 5, 4 and 1, and stayed
at 1 to the tenth iteration (9 minutes 19 seconds, 12.7 GB). From the first
iteration on, most violations lay on the trunk's nets: 23 of the 34 after
it (M2 spacing to the rails at the trunk buffers' pins, M6 rect-only and
minimum width on ``clock_trunk_west``), though the stage changed no trunk
cell. A comparison of every instance's place and master before and after
found only the 49 new cells, no existing cell moved, and a third session
found the trunk nets' guides unchanged by the incremental global route.
The violation left is M2 spacing between VDD and ``clock_trunk_root`` at
(3.298, 4.059) um, at the root buffer's output beside the ``core_clk``
port. Why the router takes up the trunk's nets was not found.

The final stage then ran on the copy, and ``signoff run`` of the top on it,
from a clone whose build folder held the copy and run 21's partition. It
was stopped after these checks, so its routing and DRC checks did not run:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 452 s
           fail slew/func/SS: 13 pins over; worst wire17285/A 1.052 ns (at most 0.32), wire17315/A 1.039 ns (at most 0.32)
           fail slew/func/TT: 8 pins over; worst wire17285/A 0.9731 ns (at most 0.32), wire17315/A 0.9633 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst wire17285/A 0.9318 ns (at most 0.32), wire17315/A 0.9233 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed, 453 s
           fail hold/func/FF: -0.009452 ns (at least 0), p4_txo_ready to u_port4/txo_ready; 11 of 11035 endpoints miss, by 0.05428 ns in all
   PASS  equiv, crossings, parasitics, corners, lvs, exceptions, clocks, constrained, sdc, power

Against run 22's own sign-off (13 pins, worst 0.646 ns; hold -35.4 ps on 10
endpoints) the ECO took hold most of the way but made slew worse: the
stage's own analysis, with the new nets at a wire-load estimate, read no
pin over the limit, and sign-off's extraction of the routed result reads
1.05 ns on a repair buffer's input. The stage's estimate of the new wires is
not to be trusted, and it stays out of the default flow; the misses it was
written for stay open.
