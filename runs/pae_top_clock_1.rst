pae_top, where the core clock's insertion delay goes (runs 21 and 25)
=====================================================================

This record reads the signed-off partition of run 21 and the routed top of
run 25 on their sign-off outputs. No flow was run, so it adds no row to the
table of runs. Over the hierarchy the core clock reaches its latest register
649.5 ps after the ``core_clk`` port at SS, against the specification's
595 ps, with 101.9 ps of skew against 100 (``make check-flat-timing``, run
again for this record in ``func`` at SS with the same figures). The latest
register is one of the top's own, ``u_distribute/read_data[20]``, behind
``clock_tap_strip1``. The partitions' latest is 623.3 ps (``u_port4``) and
their earliest 547.6 ps (``u_port7``).

Stage tables
------------

``make clock-stages`` (``scripts/clock_stages.tcl``) opens one OpenROAD
session per level, corner and mode on sign-off's own inputs. It takes the
layout, Liberty list, SDC, variables and SPEF from the timing script that
sign-off ran (``timing/func/SS/sta.tcl`` and the FF twin), so the top sees
the partition as its Liberty view, exactly as sign-off timed it. For every
clock tap of the top, every partition pin and, inside the partition, the
ungated, gated and SRAM clock pins, it walks the latest path of the rising
edge and prints each stage: cell, size and threshold voltage, input slew,
delay, and for each net its routed length by layer from the layout, the
resistance from its driver to the load and its whole capacitance from
sign-off's SPEF. Delays include the 5% late derate. The partition is timed
with its clock pin driven by the top's latest trunk buffer at that buffer's
input slew, and its arrivals are added to that pin's arrival. That sum is
within 4.3 ps of the flat figure (627.6 against 623.3 ps).

The trunk to ``u_port4``, the latest partition pin, at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - cell or wire
     - slew in (ps)
     - SS delay (ps)
     - FF delay (ps)
     - length (um), layers
     - R (ohm)
     - C (fF)
   * - port to ``clock_trunk_root``
     - wire
     - 20.0
     - 8.0
     - 4.7
     - 1.9, M6
     - 127
     - 0.2
   * - ``clock_trunk_root``
     - ``BUFx16f`` SLVT
     - 20.0
     - 21.4
     - 12.8
     -
     -
     -
   * - ``clock_trunk_root_net``
     - wire north
     - 
     - 39.7
     - 39.5
     - 202.2, M7 187 and M6 14
     - 2,707
     - 24.2
   * - ``clock_trunk_west``
     - ``BUFx16f`` SLVT
     - 121.3
     - 32.3
     - 20.1
     -
     -
     -
   * - ``clock_trunk_west_net``
     - wire east
     -
     - 29.1
     - 29.0
     - 187.3, M6
     - 2,636
     - 22.1
   * - ``clock_trunk_middle``
     - ``BUFx16f`` SLVT
     - 91.2
     - 38.3
     - 23.1
     -
     -
     -
   * - ``clock_trunk_middle_net``
     - wire east, 11 loads
     -
     - 41.9
     - 42.2
     - 647.3 in all, M6 402, M7 218, M5 24
     - 2,614
     - 84.6
   * - ``clock_trunk_centre_w``
     - ``BUFx16f`` SLVT
     - 150.4
     - 35.0
     - 21.1
     -
     -
     -
   * - ``clock_trunk_centre_w_net``
     - wire west
     -
     - 30.0
     - 30.7
     - 187.5, M6
     - 2,438
     - 21.0
   * - ``clock_trunk_quarter_ww``
     - ``BUFx16f`` SLVT
     - 94.9
     - 31.1
     - 19.6
     -
     -
     -
   * - ``clock_trunk_quarter_ww_net``
     - wire west, 2 loads
     -
     - 12.4
     - 12.6
     - 93.7, M6
     - 1,279
     - 13.2
   * - ``clock_trunk_port4``
     - ``BUFx16f`` SLVT
     - 43.8
     - 26.5
     - 16.9
     -
     -
     -
   * - ``clock_trunk_port4_net``
     - wire to the pin
     -
     - 4.1
     - 4.1
     - 8.3, M3 and M5
     - 266
     - 1.0
   * - ``u_port4/core_clk``
     - arrival
     -
     - 349.9
     - 276.6
     - 
     -
     -

The partition pins are reached at 342.5 to 349.9 ps at SS and 270.2 to
276.6 ps at FF, so the trunk alone is 45 ps over the 300 ps budgeted for it.
Of the 349.9 ps, 165 ps is wire and 185 ps is six buffers. The wire delay
is the same at FF, since sign-off's SPEF is one set for every corner. Three
things cost time beyond the wire itself:

- ``clock_trunk_middle`` drives 84.6 fF, four times the load of the trunk's
  other stages, because the top's nine taps hang on its net (since run 25)
  and their wires add about 460 um to it. Its delay and the slew that it
  leaves at the centre buffers (150 ps) are the largest on the path.
- The stages are unequal: three of about 190 um with 90 to 150 ps of slew at
  the next buffer's input, then 94 um and 8 um, where a full buffer delay
  (26.5 ps) buys 8 um of wire.
- The slow input slews add about 10 ps to each of the next buffers' delay
  against a 40 ps edge.

The top's latest register takes the middle stage's net to its strip tap:

.. code-block:: text

   clock_tap_strip1  wire  clock_trunk_middle_net  delay 126.0  arrival 294.9  647.3 um  3741 ohm  84.6 fF
   clock_tap_strip1  cell  clock_tap_strip1  BUFx8 SLVT  slew in 379.1  delay 49.1  arrival 344.0
   (13 BUFx4f delay buffers, 14.5 to 19.6 ps each, 202.5 ps)
   clock_tap_strip1  cell  clkbuf_leaf_18_clock_tap_strip1  BUFx12f SLVT  slew in 51.8  arrival 643.7
   clock_tap_strip1  wire  clknet_leaf_18_clock_tap_strip1  delay 5.8  arrival 649.5

The tap stands by its registers in the west strip, so 126 ps of the path
and a 379 ps slew are the trunk net's wire out to it, and its delay chain
was sized for the partitions' latest register rather than their mean. The
strip's taps end at 626.9 to 649.5 ps, the spine's at 616.4 to 631.3 ps and
the key derivation core's gate tap at 605.5 ps, against 547.6 to 623.3 ps in
the partitions. At FF the strip tap's register arrives at 476.0 ps.

Inside the partition, the latest register (``u_txi_parser/cap_bytes[7]``)
is reached 277.7 ps after the pin at SS (191.7 ps at FF), the earliest
214.3 ps, and the gated registers 209.8 to 241.3 ps. The budget is 220 ps
and 40 ps of spread. Its path has seven buffers:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - slew in (ps)
     - cell (ps)
     - wire after it (ps), length (um), layers
   * - pin to first buffer
     -
     -
     -
     - 13.1, 83.4, M5 76 and M4 7
   * - ``delaybuf_16_core_clk``
     - ``BUFx12f`` SLVT
     - 37.4
     - 20.5
     - 6.0, 50.9, M5 44
   * - ``clkbuf_regs_0_core_clk``
     - ``BUFx12f`` SLVT
     - 23.0
     - 17.1
     - 0.4, 1.7
   * - ``clkbuf_0_core_clk_regs``
     - ``BUFx12f`` SLVT
     - 8.9
     - 16.8
     - 3.3, 67.3, M5 43 and M4 24
   * - ``clkbuf_1_1_0_core_clk_regs``
     - ``BUFx8`` SLVT
     - 18.1
     - 35.2
     - 12.0, 204.7, M4 140 and M5 63 (25.3 fF)
   * - ``clkbuf_3_5_0_core_clk_regs``
     - ``BUFx8`` SLVT
     - 61.2
     - 36.3
     - 6.1, 50.0, M4 29 and M5 20
   * - ``clkbuf_5_21_0_core_clk_regs``
     - ``BUFx8`` SLVT
     - 32.1
     - 51.7
     - 27.0, 104.3, M4 61 and M5 37, 18 loads (17.5 fF)
   * - ``clkbuf_leaf_69_core_clk_regs``
     - ``BUFx12f`` SLVT
     - 119.1
     - 29.9
     - 2.4, 20.5, M2 and M3, 24 registers

The delay buffer at the root balances the ungated branch to the gated one,
and the three ``BUFx8`` stages drive 50 to 205 um of wire each, mostly on
M4, so they take 35 to 52 ps each and two of them leave 61 and 119 ps of
slew. The SRAM clocks come
at 174.7 to 191.2 ps, about 90 ps ahead of the latest register rather than
the 50 ps planned.

Width in sign-off's extraction
------------------------------

``scripts/wire_width_rc.tcl`` reads run 25's layout as sign-off's
extraction does (the kit's ``rcx_patterns.rules``, its via resistances,
``extract_parasitics``), sets the width that the trunk's rule gives M6 and
M7 to 1, 2, 3 and 5 times the minimum, extracts after each, and writes the
SPEF of three trunk nets. The nets keep their routed paths, and the rule
read back from their wires carried the new width.

.. code-block:: text

   WIDTH_SIGNOFF=build/signoff/pae_top WIDTH_RULE=clock_trunk WIDTH_OUT=build/width \
     WIDTH_NETS="clock_trunk_root_net clock_trunk_quarter_ee_net clock_trunk_centre_e_net" \
     openroad -no_init -threads 2 -exit scripts/wire_width_rc.tcl

.. list-table::
   :header-rows: 1

   * - net (length)
     - width
     - R (ohm)
     - ground C (fF)
     - coupling C (fF)
   * - ``clock_trunk_root_net`` (M7 187 um, M6 14 um)
     - 1x, 2x, 3x, 5x
     - 2,707 at each
     - 14.47 at each
     - 9.75 at each
   * - ``clock_trunk_centre_e_net`` (M6 183 um)
     - 1x, 2x, 3x, 5x
     - 2,420 at each
     - 19.46 at each
     - 0 at each
   * - ``clock_trunk_quarter_ee_net`` (M6 90 um)
     - 1x, 2x, 3x, 5x
     - 1,278 at each
     - 9.51 at each
     - 0 at each

Sign-off's extraction reads no width at all. The rules file has one width in
each layer's resistance and capacitance tables (0.032 um on M6 and M7), and
every wire is extracted as that width, so a wider trunk gives no lower
resistance and no higher capacitance there. The triple width of the trunk's
rule buys nothing in sign-off and only takes tracks. Spacing still counts,
since the tables are by distance to the neighbour: the root net's 9.75 fF of
coupling is 40% of its capacitance.

Estimate from first principles
------------------------------

Resistance per micron from the rules' tables is 19.0 ohm on M5, 11.9 on M6,
12.5 on M7, 8.4 on M8 and 8.9 on M9. The trunk's nets read 12.8 to
14.1 ohm/um with their vias, and 0.105 fF/um without neighbours (M6 runs) to
0.120 fF/um with them (the root's M7 run). A ``BUFx16f`` (SLVT, SS) has
2.34 fF of input capacitance, about 0.30 ps/fF of drive and 18 to 29 ps of
intrinsic delay for 5 to 80 ps of input slew. A stage of length L then costs
the buffer's delay into cL + 2.34 fF plus the wire's rL(cL/2 + 2.34 fF),
which matched the root net (39 ps estimated, 37.8 ps read before the derate,
124 against 121 ps of slew). Over the 847 um from the port to the farthest
pin, with 13.4 ohm/um, the derate and no branch loads:

.. list-table::
   :header-rows: 1

   * - stages
     - stage length (um)
     - c 0.120 fF/um (ps)
     - c 0.105 fF/um (ps)
     - slew at the last buffer (ps)
   * - 9
     - 94
     - 324
     - 307
     - 31 to 34
   * - 8
     - 106
     - 318
     - 300
     - 37 to 41
   * - 6
     - 141
     - 310
     - 290
     - 58 to 64
   * - 5
     - 169
     - 314
     - 292
     - 78 to 87
   * - 4
     - 212
     - 324
     - 298
     - 115 to 128

The best trunk of this length is 290 to 320 ps from the root's input to the
pins before branch loads, flat between 6 and 8 stages of 106 to 141 um,
against 341.9 ps built (349.9 ps from the port). A larger
buffer does not help, since a ``BUFx24`` has the same input capacitance, 0.22
instead of 0.30 ps/fF of drive and 8 ps more intrinsic delay. M8 and M9 would
cut the wire's resistance by a third, but the layer plan keeps them for
power.

A partition tree from the pin at the south edge's centre to about 10,700
registers and 24 clock gates over 171 x 173 um needs 87 um of wire to the
core's centre (13 ps), a ``BUFx16f`` root into two branches of 86 um (28 and
13 ps), a ``BUFx16f`` level into four branches of 43 um (30 and 4 ps), a
``BUFx12f`` level into four of 22 um (24 and 1 ps), one balanced level of
64 gate slots where each of the 24 clock gates stands and the ungated slots
hold a buffer of the same delay (30 ps), and ``BUFx12f`` leaves that each
drive about 30 registers within 20 um (27 and 3 ps). That is 173 ps, 182 ps
with the derate, and about 190 to 200 ps with slews as built, against
277.7 ps now. Its spread would be that of the leaves and gate slots, about
25 ps.

Designed changes
----------------

Savings are estimates at SS on the latest register over the hierarchy, in
order of gain for the work.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - saving (ps)
   * - Build the partition tree as above: no delay buffers ahead of the gate
       level, every clock gate on one balanced level, ``BUFx16f`` and
       ``BUFx12f`` on every branch longer than 40 um, leaves of about 30
       registers
     - partition clock tree
     - 80 on every partition register, spread 68 to about 25
   * - Hang the top's taps on one ``BUFx16f`` beside ``clock_trunk_middle``
       instead of on its net, set each strip tap at the trunk with its delay
       chain spread along the run to its registers, and balance the taps to
       the partitions' mean arrival
     - top, ahead of the tree
     - 26 on the top's latest register (649.5 to the partitions' 623.3), and
       about 19 on every partition, since the middle stage's load falls from
       84.6 to about 25 fF and its delay and wire come near the west stage's
       61 ps (80 ps now). The strip taps' 379 ps input slew goes too
   * - Equal stages of 106 to 141 um from the root to the quarter points, and
       the quarter buffer driving its two partition pins without a buffer of
       their own
     - trunk in the floorplan
     - about 20 after the tap change, 25 to 50 without it
   * - Trunk rule at 1x width with triple spacing on M6 and M7
     - trunk rule
     - 0 from the width and up to 4 on the root stage from the spacing, with
       two tracks freed along each run
   * - M8 or M9 for the trunk
     - not proposed
     - about 50, barred by the layer plan

With the first three the partitions' latest register would come at about
300 ps plus 195 ps, near 500 ps, against 595 ps, and the skew would be the
partition's own spread and the top's taps, about 40 ps. The tap change alone
leaves about 604 ps. The partition tree alone leaves about 543 ps on the
partitions, with the top's taps then balanced to them.

What was run and what was not
-----------------------------

Run: ``make check-flat-timing`` in ``func`` at SS only (649.5 ps, 101.9 ps,
as recorded), ``make clock-stages`` at SS and FF in ``func``, and
``scripts/wire_width_rc.tcl`` on run 25's layout. The ``shift`` mode was not
traced. The estimates rest on Liberty tables at SS and the extracted R and C
per micron above, not on a built tree, and the partition's SRAM branch, hold
repair and the flow-control inputs' narrow window at the top were left out of
them. The partition's sign-off figure of 224 to 272 ps came with the SDC's
``BUFx2`` as the pin's driver, where this record drives it with the trunk's
``BUFx16f``.
