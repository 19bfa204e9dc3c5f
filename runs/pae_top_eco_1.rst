pae_top, a buffer ECO on the routed top
=======================================

Not a row of the table: a trial of the stage ``flow/pae_top/route_eco.tcl``
on a copy of run 20's routed and filled database, on 6 threads, outside the
flow's make targets. The stage runs in the flow only with
``TOP_ROUTE_ECO=1``. The machine that ran the trial was replaced before its
logs were kept, so the figures below are those noted while it ran, not the
tools' own lines.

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
where the 14 lie and what they are is not known. The stage therefore stays
out of the default flow, and the misses it was written for stay open.
