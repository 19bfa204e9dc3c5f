Integration
===========

``pae_top`` is delivered as a hard block of 742.068 x 378.540 um in ASAP7, and
the switch carries four of them. The block holds eight ``pae_port``
partitions in a 2 x 4 array, a 24 um strip of the top's own logic along the
west edge, and a 16.2 um spine between the two rows that carries the clock
trunk, the configuration bus and the reset pipeline. The top routes signals
on M2 to M7 and the partitions on M2 to M6. M8 and M9 carry only the VDD and
VSS grid that meets the bumps.

Unless a figure names another run, it comes from run 37 in the run table, on
which both levels passed sign-off, and from the views that ``make handoff``
built from it.

Pins
----

Every signal pin is 0.024 x 0.48 um, with its centre 0.24 um inside the
block's edge, on the M5 track grid on the north and south edges and on the M4
track grid on the west edge. Positions are in um from the block's lower left
corner. The power pins are the M9 straps (`Power`_).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``p0_*`` to ``p3_*`` (streams of ``u_port0`` to ``u_port3``)
     - north
     - M5
     - x = 26.076 to 195.132 (``p0``), 207.324 to 376.380 (``p1``),
       388.572 to 557.628 (``p2``), 569.820 to 738.876 (``p3``)
   * - ``p4_*`` to ``p7_*`` (streams of ``u_port4`` to ``u_port7``)
     - south
     - M5
     - the x range of the port four below it (``p4`` as ``p0``)
   * - ``core_clk``
     - west
     - M4
     - y = 3.996
   * - ``ptp_time_nsec[29:0]``, ``ptp_time_sec[47:0]``
     - west
     - M4
     - y = 9.996 to 60.588, 62.316 to 144.252
   * - ``ahb_*``
     - west
     - M4
     - y = 149.292 to 229.260
   * - ``core_rst_n``, ``fabric_rst_n``, ``fabric_clk``
     - west
     - M4
     - y = 233.292, 235.260, 237.276
   * - ``scan_en``, ``test_mode``, ``scan_in[66:0]``, ``scan_out[66:0]``
     - west
     - M4
     - y = 243.276 to 370.524, ``scan_in`` and ``scan_out`` interleaved

Each port's 552 stream pins lie directly over its partition, in the
partition's own pin order: ``txi`` and ``txo`` over the west half, ``rxi`` and
``rxo`` over the east half. The south row is mirrored about the x axis, so its
stream pins face the south edge as the north row's face the north edge. The
AHB-Lite group runs from the control signals (``ahb_hsel`` at the bottom)
through ``ahb_htrans``, ``ahb_hsize`` and ``ahb_haddr`` to the write and read
data, which are interleaved bit by bit.

The partition is 173.232 x 174.960 um. Its stream pins are on its north edge
and its configuration, status, scan, clock and reset pins on its south edge,
all on M5, with ``core_clk`` at the centre of the south edge (x = 86.604). Its
power pins are its M6 straps, 0.288 um wide at a 5.4 um pitch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - setup and hold uncertainty
     - pin
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps and 8 ps
     - west edge, 4 um above the southwest corner
   * - ``fabric_clk``
     - 2.352 ns (425 MHz)
     - 10 ns
     - 70 ps and 8 ps
     - west edge, y = 237.276

The clocks are asynchronous to each other. ``core_clk`` drives a fixed trunk
of 17 SLVT ``BUFx16f`` buffers: north on M5 and M7 along the west strip to the
spine, east on M6 to the spine's centre, and through an H-tree on M6 to a
buffer beside the clock pin at the centre of each partition's inner edge.
Each partition clock pin is 861 to 883 um of routed wire from the port.

The top's own registers hang on nine SLVT ``BUFx8`` taps on the output of the
trunk's middle stage, the last trunk net that every partition's clock passes,
so that their delay scales from SS to FF as the partitions' does. The four
taps in the west strip and the westmost spine tap are driven through 10 more
``BUFx16f`` repeaters from that net, and each tap feeds its branch through a
chain of 8 to 23 SLVT ``BUFx4f`` delay buffers, 152 in all. ``fabric_clk``
reaches only the top's register block, through a ``BUFx16f`` at its port.

The insertion delay and skew of ``core_clk`` below are measured over both
levels by ``make check-flat-timing`` on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (latest register)
     - skew
     - limit
   * - SS
     - 689.9 ps
     - 130.8 ps
     - 595 ps, 100 ps
   * - FF
     - 495.9 ps
     - 103.8 ps
     - 595 ps, 100 ps

At SS the partitions' registers see the clock 559.1 to 642.5 ps after the pin
and the top's registers 568.1 to 689.9 ps after it, the latest being
``u_handshake/core_data1[2]`` in the west strip. The insertion delay at SS
misses its limit, and with the clock entering at the southwest corner it
cannot be met (specification, Clock plan). At FF the skew is set by the top's
registers alone, from the key derivation core's ``digest`` registers at
392.1 ps to the scheduler's time registers at 495.9 ps, and the partitions'
registers lie between them (417.5 to 484.0 ps). Both skews miss the limit.
Neighbours balanced to the block must take the measured figures, not the
limits. The ``fabric_clk`` tree was not measured over the hierarchy. The
top's sign-off puts its mean register arrival at 157.9 ps at SS and 116.5 ps
at FF.

Port budgets
------------

Every port delay counts from the mean clock arrival at the top's own
registers, not from the clock pin. An input budget of 470 ps means that data
reaches the pin 470 ps after the clock edge reaches the register of mean
clock arrival, so the budgets hold for a neighbour whose own clock tree is
balanced to the block's. For ``core_clk`` that mean is 588.9 ps after the pin
at SS and 413.7 ps at FF, where the mean over all the block's registers is
556.7 ps and 416.4 ps. In the hand-off SDC each delay names that register
with ``-reference_pin``. Each input is driven by a ``BUFx2_ASAP7_75t_L`` in
both modes, and every pin, ports included, is held to 320 ps of slew.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` delay (max, min)
     - load
   * - stream inputs (``pN_txi_*``, ``pN_rxi_*`` and both ``ready``
       inputs)
     - ``core_clk``
     - 470 ps, 0
     -
   * - stream outputs
     - ``core_clk``
     - 470 ps, 0
     - 5 fF
   * - ``ptp_time_*``
     - ``core_clk``
     - 590 ps, 0
     -
   * - ``ahb_*`` inputs
     - ``fabric_clk``
     - 1,060 ps, 0
     -
   * - ``ahb_*`` outputs
     - ``fabric_clk``
     - 1,060 ps, 0
     - 10 fF
   * - ``scan_in[65:0]``, ``scan_out[65:0]``
     - ``core_clk``
     - 100 ps, 0 (hold only)
     - 10 fF
   * - ``scan_in[66]``, ``scan_out[66]``
     - ``fabric_clk``
     - 100 ps, 0 (hold only)
     - 10 fF
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - at most 1,176 ps to the synchronizer, no hold check
     -

The scan ports are timed for hold alone in ``func``, since ``scan_en`` is low
there, and for setup in ``shift``. In ``shift`` every port has 3 ns in and
out against its clock, and every output is loaded with 10 fF.

The partitions' own budgets (specification, Partition port budgets) hold
inside the block: 500 ps in and out on the streams, 400 ps on the
configuration inputs and ``core_rst_n``, 400 ps on the status outputs, 600 ps
on the scan ports in ``func``, 3 ns on every port in ``shift``, 5 fF on
every output and a ``BUFx2_ASAP7_75t_L`` on every input. They count from the
partition's own mean register clock arrival and matter to the chip only
where ``pae_port`` is placed without the top.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - synchronizer
   * - ``core_rst_n``
     - ``core_clk``
     - 16 cycles (18.8 ns)
     - two stages at the top, then the spine register, so the partitions
       follow the pin by three edges
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 8 cycles (18.8 ns)
     - two stages

Both resets are active low and may be asserted at any time, alone or
together, without a clock. Release is synchronized in each domain. In
``test_mode`` the synchronizers are bypassed, so that scan patterns control
the resets directly. After a core reset the streams take no frame until the
``START`` command, and the SRAMs keep their contents. What each reset clears
is given in the interface manual (Resets).

Power
-----

The block is fed from a bump array at a 50 um pitch over its whole area:
15 columns at x = 21.034 + 50i (i = 0 to 14) and 8 rows at y = 14.27 + 50j
(j = 0 to 7), 120 bumps in all. VDD and VSS alternate as a checkerboard, VDD
where i + j is even (the southwest bump is VDD), so each rail has 60 bumps
at 100 um along a row or column. Each bump lands on a 16 um pad over the M9
straps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M9
     - vertical
     - VDD and VSS pairs, 1.6 um wide, 6.25 um a pair, a pair on every bump
       column
   * - M8
     - horizontal
     - as M9, a pair on every bump row
   * - M7
     - vertical
     - 0.544 um wide, 5.4 um a pair
   * - M6, M5
     - horizontal, vertical
     - 0.288 um and 0.12 um wide, 5.4 um a pair, in the partitions and the
       top
   * - M1, M2
     - horizontal
     - cell rails

The top's abstract gives its power pins as the M9 straps. Sign-off feeds each
rail at 1,200 points on the M9 straps under that rail's pads, a strap's width
apart over the pad's whole height, and
``make -f flow/flow.mk top-sources`` prints them from the floorplan.

.. list-table::
   :header-rows: 1

   * - level
     - power at peak load
     - budget at peak load
     - VDD drop
     - VSS drop
     - run
   * - ``pae_top`` grid, partitions' current included
     - 389.5 mW for the block, 6.6 mW of it in the top's own cells
     - 2.0%
     - 1.433%
     - 1.618%
     - 37
   * - ``pae_port``
     - 47.9 mW
     - 0.4%
     - 0.335%
     - 0.317%
     - 37
   * - both levels, worst partition
     -
     - 2.4% (3% at 1.25 times)
     - 1.769% under ``u_port4`` (2.211% at 1.25 times)
     - 1.935% under ``u_port5`` (2.418% at 1.25 times)
     - 37

Peak-load power is sign-off's figure with the testbench's workload activity,
with the SRAM access power of the specification (Power plan) added, and the
block's figure counts each partition at the partition's own 47.9 mW. The
drops are static, as shares of the 0.7 V supply. The two levels' drops add,
so the limit of 3% at 1.25 times peak load is shared out as 2.0% and 0.4% at
peak load, and ``make ir-table`` adds each partition's worst drop to the top's
drop at its instance for the figures over both levels.

Test
----

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1
and both clocks run at 100 MHz. Every flip-flop except the synchronizers' is
a scan flip-flop with only a QN output, so a chain inverts the pattern once
for each flip-flop it passes.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
   * - 0 to 63
     - ``scan_in[8N+k]``, ``scan_out[8N+k]``: chain k of ``u_portN``
     - ``core_clk``
   * - 64, 65
     - the top's own
     - ``core_clk``
   * - 66
     - the register block's
     - ``fabric_clk``

A partition chain holds 1,392 or 1,393 flip-flops, the top's chains 64 and 65
hold 1,630 each and chain 66 holds 818, 93,214 flip-flops in all. ``make
scan-sim-top`` flushed all 67 chains in 1,758 shift cycles on the final
netlists. The SRAMs are not scanned. In ``test_mode`` each partition hands
its SRAMs to the BIST port with chip enable low, so that scan capture never
writes them.

The memories are tested by the memory BIST, which runs March C- over all five
SRAMs of each selected partition in parallel. The commands and status words
are those of the interface manual (Commands, Status words).

1. Send ``STOP`` (op 8) and wait until ``STATUS.running`` is 0. A partition
   that still holds a message refuses the test.
2. Write ``CMD`` with op 9 (``BIST``) and the partitions in ``ports``.
   ``STATUS.cmd_busy`` stays set for the 2,561 ``core_clk`` cycles of the
   test.
3. For each partition, read status word 8 (``READ_STAT``, op 6, ``addr`` 8)
   into ``RDATA``.
4. Load the keys and associations again before ``START``, since BIST leaves
   every SRAM word zero.

.. list-table::
   :header-rows: 1

   * - status word 8
     - meaning
   * - bit 0
     - done
   * - bit 1
     - refused, because the partition was running or held a message
   * - bits 6:2
     - failed: inner midstate, outer midstate, association table, replay
       window, message buffer

The testbench's ``bist`` run passed in sign-off's gate-level simulation of the
final netlist at both levels, from four start states each. On the routed
netlists of the top and the eight partitions together, ``make bist-netlist``
read status word 8 as done with every SRAM passing in all eight partitions,
from a start with every register and SRAM at zero and from a random one. Its
log is ``bist_netlist.log`` in the hand-off.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff`` from the final
databases and writes ``manifest.txt`` beside them, with each file's size, the
commit and the run that made it. Its sources default to the current build
and can be set to any run.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_PORT_FLOW``
     - ``build/flow/pae_port`` (its ``views`` folder is ``HANDOFF_PORT_VIEWS``)
   * - ``HANDOFF_TOP_FLOW``
     - ``build/flow/pae_top``
   * - ``HANDOFF_PORT_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``
     - ``build/signoff/pae_port``, ``build/signoff/pae_top``
   * - ``HANDOFF_RUN``
     - the runs for the manifest, such as ``"pae_port run 37, pae_top run
       37"``, else "pae_port and pae_top as last built in ``build/flow``"

The views of run 37 were built at commit 14ac819 without ``HANDOFF_RUN``, so
their manifest names the build folder, not the run.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
   * - ``pae_port.gds``, ``pae_top.gds``
     - layout of each level
     - the final GDS. The top's already holds the partition's layout, which is
       compared with ``pae_port.gds`` and merged in where it is missing
   * - ``pae_port.lef``
     - the partition's abstract, the one the top was built with
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed partition
       (``make -f flow/flow.mk port-views``)
   * - ``pae_top.lef``
     - the block's abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's final
       database
   * - ``pae_port_slow.lib``, ``_typ``, ``_fast``
     - the partition's timing model at SS, TT and FF
     - ``write_timing_model`` on the routed partition and the flow's
       extraction, one corner a session
   * - ``pae_top_slow.lib``, ``_typ``, ``_fast``
     - the block's timing model at SS, TT and FF
     - ``write_timing_model`` on the top's final database with sign-off's
       extraction and the partitions' views, one corner a session
   * - ``pae_port.v``, ``pae_top.v``
     - netlists without fill, taps and decaps
     - ``write_verilog`` on the final database
   * - ``pae_port.spef``, ``pae_top.spef``
     - parasitics for SS, TT and FF
     - sign-off's extraction
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each level, mode and corner
     - ``write_sdc`` after the project SDC is read on the final database

The block's abstract obstructs M1 to M9 over its whole core, so the chip routes
nothing over it and meets it only at its pins and at the M9 straps under the
bumps. The partition's abstract obstructs M1 to M6, which leaves M7 to the
top over the partitions. The timing models are written in
``func`` without driving cells, with propagated clocks and a source latency
of 0, since ``write_timing_model`` would otherwise count the driving cell into
every arc. With several corners loaded the fast view would get the slow
delays, so each corner is written in a session of its own. The SRAM Liberty
is typical only, so arcs through an SRAM are estimates at every corner. No
timing model is given for ``shift``.

The project SDC sets its port delays through a helper of the sign-off tool,
which picks the register nearest the mean clock arrival. The hand-off SDC is
the timer's own record of the constraints after that, with every clock,
delay and exception written out, so it needs no helper. Because the register
picked at SS is not the one picked at FF, each corner has its own SDC. Each
SDC is read back in a fresh ``sta`` session without the helper, on the
netlist and parasitics of the hand-off, and its worst slack must equal that
of the project SDC in a session of its own. On run 37 all 24 figures (setup
and hold of each level, mode and corner) are equal to the 0.001 ps printed,
and the manifest lists them. The hand-off SDCs read as follows, beside
sign-off's figures for the same databases:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup at SS
     - hold at SS
     - hold at FF
     - sign-off, where it differs
   * - ``pae_port``, ``func``
     - 10.883 ps
     - 10.899 ps
     - 5.792 ps
     - the same
   * - ``pae_port``, ``shift``
     - 3,655.658 ps
     - 23.104 ps
     - 5.792 ps
     - hold at SS 10.899 ps
   * - ``pae_top``, ``func``
     - 13.734 ps
     - 34.479 ps
     - 2.032 ps
     - the same
   * - ``pae_top``, ``shift``
     - 372.904 ps
     - 34.479 ps
     - 11.738 ps
     - hold at FF 2.032 ps

In ``shift`` the hand-off SDCs take another reference register than sign-off,
which takes the same one in both modes, and their port hold reads up to
12.2 ps better. With the kit's SEQ Liberty the mean clock arrival of the
partition at SS is 266.6 ps in ``shift``, taken over 5,141 of its 11,142
registers, and 255.4 ps in ``func``. The difference comes from the condition
``(ENA) + (!ENA * SE)`` on the clock gates' ``GCLK`` arcs, which ``scan_en``
decides: with the condition taken off those arcs, as in sign-off's copies of
the Liberty, ``shift`` also reads 255.4 ps over all 11,142 registers and
picks sign-off's reference register. The hand-off is written with the kit's
files as they are, so for port hold in ``shift`` the sign-off figures above
are the ones to use.

The kit gives the SRAM macros LEF and Liberty but no layout, so they
stay empty named cells in both GDS files. The netlists are written from the
final database, so that their net names are those of sign-off's parasitics.
The flow renames the top's nets that share a name with an instance before it
writes its own ``6_final.v``, and on run 37 both hand-off netlists are
identical to the flow's. Sign-off extracts each corner with one rule set,
and its three files are identical, so each level has one SPEF. ``make
handoff-fails`` shows the SDC check failing on an SDC without its derates and
the GDS comparison failing on a partition with one shape taken out, and
merges the partition into a top whose GDS lacks it.

Open items
----------

Both levels of run 37 passed sign-off. The items below are open at that run.
The first is the miss that stands in ``signoff/pending``, since sign-off does
not measure the clock over both levels.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - Insertion delay and skew of ``core_clk`` over both levels (`Clocks`_)
     - 689.9 ps and 130.8 ps at SS against 595 and 100 ps, 103.8 ps of skew
       at FF
     - 37
   * - Tag latency of two-block messages in frames with bytes after the
       message, and of three-block messages, over the requirement of 230
       cycles (bench ``latency``)
     - 233 to 238 cycles with 116 to 172 bytes after the message, 297
       cycles for three blocks
     - 37
   * - Three framings that no run sends, for which the bench's frame model
       and the reference model give other outcomes than the RTL. The
       interface manual states the RTL's behaviour for each
     - a frame that ends in bytes 4 to 7 of the UDP header, an IPv6 header
       whose version is not 6, the short form with bit 1 of
       ``secParamIndicator`` set
     -
   * - ``txo_ready`` is the narrowest input of the partition. The top
       delivers it later at SS and earlier at FF than the partition's stream
       budget, so the partition's last threshold-voltage stage times it in
       that wider window (600 ps, -28 ps). A change to the top's clock tree
       or hold feedback moves the window and needs the stage set again
     - 82 ps later at SS and 23 ps earlier at FF (run 36). Top's sign-off
       +13.7 ps setup at SS and +2.0 ps hold at FF, over both levels +21.5 ps
       and +2.7 ps
     - 36 and 37
   * - The partition's views take their inputs with a sharp edge at the pin
       and give each output one clock-to-output table, from the slowest
       path, so the top's sign-off can read a partition input better or
       worse than the flat timing
     - ``txo_ready`` 7.8 ps worse for setup and 0.7 ps worse for hold
     - 37
   * - The hand-off SDCs of ``shift`` read port hold better than sign-off
       (`Hand-off views`_)
     - up to 12.2 ps
     - 37
   * - Two mutants of the partition survive, neither reachable at the
       ports: the transmit parser's idle term for its descriptor queue and
       the receive parking register's ``CLAIMED`` state (``pae_dispatch``
       line 677)
     - 29 of 30, 19 of 20 in control logic. Sign-off of run 37, on the
       testbench before the ``latency`` run's held-result sequences, caught
       28 of 30
     - commit a4bb466, 37
   * - The top's sign-off counts the partitions' power only when the
       partition's sign-off has ended before it starts, which ``make
       signoff`` does
     - 6.64 mW instead of the block's power
     - 22
   * - ``make signoff`` has not been run whole from one clean checkout. The
       partition was built from an empty build folder, the top by ``make -f
       flow/flow.mk top-final``, and both were finished again from their
       routed stages
     -
     - 35 to 37
   * - The top's hold feedback list is written from a routed top and read by
       the next build's global route, so a build whose routing differs may
       need it written again
     - 32 delay cells placed from the list of run 30
     - 30 and 36
   * - CI on a clean clone runs longer than aimed at
     - 23 minutes against 20
     - commit 14ac819
