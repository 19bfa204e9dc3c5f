pae_port, a designed clock tree (run 28's placed database)
==========================================================

The partition's tree is built by script when ``PAE_PORT_TREE = designed``
(``flow/tcl/port_clock_tree.tcl``, sourced from the hook before the tree
step). The default stays ``builder``, which is the tree of run 28. The
design follows "Estimate from first principles" in the record "pae_top,
where the core clock's insertion delay goes": a balanced tree with every
clock gate on one level, strong buffers on the long branches and no delay
buffers ahead of the gates.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed
   * - pin buffer
     - one ``BUFx16f``
     - beside the clock pin, driving the run north to the root
   * - root
     - two ``BUFx16f``
     - side by side between the halves, each driving the quarters of one
   * - quarter
     - four ``BUFx16f``
     - by their groups
   * - group
     - 32 ``BUFx16f``, eight to a quarter
     - by their slots
   * - slot
     - 33 ``BUFx12f`` for free registers, 76 ``ICGx4`` for gated ones
     - by their leaves
   * - leaf
     - 388 ``BUFx12f``
     - by their registers
   * - SRAM
     - for each SRAM, a ``BUFx16f`` beside the root and a ``BUFx8`` beside the SRAM
     - on the root net above the nearest free leaf

Registers are grouped by clock domain (the free clock and each of the 24 clock
gates) into leaves of at most 30 registers within 20 um, and the leaves into
slots of six (free) or three (gated), at most 30 um across. A group of fewer
than eight registers or a slot of one leaf joins its nearest neighbour of the
same domain, since those came up to 32 ps before the registers' mean. The
slots are split evenly by count into halves, quarters and groups, and every
driver stands where its farthest load is nearest. A gate whose registers need
more than one slot is copied (52 copies of 16 gates, up to 12 of one). Each
copy takes the original's ``ENA`` and ``SE`` nets and drives its own slot, so
the function is unchanged and sign-off's equivalence check (clock gates proved
as enables) should see the copies as the original. That check has not been
run. Every gate becomes an SLVT ``ICGx4`` (ICGx1 LVT before), so that the
whole tree is SLVT.

The tree builder adds a root buffer to every net with more than one sink that
it is given. The hook gives it only the clock port's net, whose one sink is
the pin buffer, and the builder leaves the tree as built::

   clock_tree_synthesis -clk_nets core_clk
   [WARNING CTS-0041] Net "core_clk" has 1 sinks. Skipping...
   [WARNING CTS-0083] No clock nets have been found.

The hook after the tree checks that the cell count is unchanged. The SRAM
taps are the existing hook's, with two changes for this tree: the tap
climbs three levels from the nearest leaf instead of two (to a root net), and
a ``BUFx16f`` beside the root takes the run out to the SRAM's own ``BUFx8``.
A single ``BUFx8`` beside the tap's driver left up to 147 ps of slew at an
SRAM clock pin. With the pair the SRAM pins see 31 to 33 ps at SS.

Results
-------

Both trees were built by the flow's tree step (``make -f flow/flow.mk
port-redo-cts PAE_PORT_TREE=designed`` or ``builder``, 4 threads, each in a
``FLOW_VARIANT`` of its own) from a copy of run 28's placed database, and
measured by ``make -f flow/flow.mk port-clock-arrivals STAGE=4_cts`` at SS and
then TT (placement estimate, clock wires on M5, arrivals from the port behind
the SDC's driving cell, 5% late derate).

.. list-table::
   :header-rows: 1

   * - figure
     - builder (run 28)
     - designed
   * - register clock, SS: earliest, mean, latest
     - 254.0, 280.0, 315.5 ps
     - 205.4, 222.5, 233.4 ps
   * - spread at SS
     - 61.6 ps
     - 28.1 ps
   * - free registers at SS
     - 275.1 to 315.5 ps
     - 205.4 to 233.2 ps
   * - gated registers at SS
     - 254.0 to 282.1 ps
     - 210.2 to 233.4 ps
   * - SRAM clock pins at SS
     - 238.1 to 260.6 ps
     - 150.6 to 182.7 ps
   * - register clock, TT: earliest, latest
     - 188.6, 240.3 ps
     - 164.6, 187.2 ps
   * - worst register clock slew, SS and TT
     - 42.6 and 33.9 ps
     - 31.3 and 26.2 ps
   * - clock buffers (dummy loads), clock gates
     - 572 (141), 24
     - 470 (0), 76
   * - hold buffers after the tree
     - 3,297
     - 2,077
   * - worst setup and hold after the tree's repair
     - +43.8, +10.0 ps
     - +39.3, +7.7 ps
   * - global routing overflow, wire
     - none, 597,475 um
     - none, 594,374 um
   * - setup at global routing, before and after repair
     - no violation, +7.8 ps
     - -6.1 ps on one endpoint, +5.8 ps
   * - hold buffers at global routing
     - 228
     - 189

The latest register is 82.1 ps earlier and the spread falls from 61.6 to
28.1 ps, within the specification's 40 ps. The SRAM clocks come 55 ps ahead
of the registers' mean, where the clock plan asks for about 50. The aim of
220 ps from the pin is missed by 13.4 ps. The latest path has six cells, the
pin buffer being one more than the estimate allowed, and 49 ps passes before
the root's input:

.. code-block:: text

   clkbuf_pin          BUFx16f  in   8.6 slew 21.1  out  30.9
   clkbuf_root_2       BUFx16f  in  49.1 slew 58.3  out  78.1
   clkbuf_root_2_2     BUFx16f  in  93.5 slew 53.5  out 128.5
   clkbuf_root_2_2_3   BUFx16f  in 138.7 slew 53.5  out 166.4
   .../g_word[1].u_gate/u_icg  ICGx4  in 169.2 slew 21.1  out 201.4
   clkbuf_leaf_298     BUFx12f  in 203.5 slew 37.6  out 229.5   register 233.4

With four groups to a quarter instead of eight, the quarters' outputs came
8 ps earlier, but the groups' longer nets left the registers at 195.3 to
232.1 ps (36.8 ps of spread, 2,162 hold buffers after the tree).

In an earlier build of this tree without the pin buffer, the port's ``BUFx2``
drove the run itself and every register came 21 ps later. An ``ICGx4`` into
three leaves takes 35 ps, where a free slot's ``BUFx12f`` into six takes 26.
Gate slots of two leaves moved the latest register to a free branch and gained
nothing, and groups limited by span, sizing of early cells from the timer in
the hook (13 minutes a run) and smaller cells for small loads did no better.

The global route was run on both trees (``do-5_1_grt``, 4 threads). The
builder's tree repeats run 28's figures (597,475 um, 228 hold buffers, +7.8
ps). On the designed tree the flow's design repair buffered 7 nets (14
buffers), the enable and test-enable nets that now reach the gate copies
across the core::

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 7 nets.
   Total          3049613        809460           26.54%             0 /  0 /  0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 189 hold buffers.
   [INFO FLW-0009] Clock core_clk slack 5.836

Hold buffers over the tree and global routing fall from 3,525 to 2,266. The
setup miss before repair was ``u_assembler/job_addr[5]``, mended by three
buffers.

Routed (run 34)
---------------

Run 34 builds the designed tree on run 28's placed database and takes it
through detailed routing and the routed stages (``PAE_PORT_TREE=designed``
on the make command line, 6 threads, redo targets of ``flow/flow.mk``).
Detailed routing reached 0 violations in 20.4 minutes. The routed stages,
whose extraction counts the vias as sign-off's does, read

.. code-block:: text

   [INFO FLW-0920] hold ECO: 10 endpoints below 5 ps, worst hold -8.56 ps, worst setup 28.27 ps
   [INFO FLW-0921] hold ECO:     -8.56 ps  u_cfg/stage[96]$_DFF_P_/SI from scan_in[1]
   [INFO FLW-0921] hold ECO:     -2.92 ps  u_dispatch/held_status[1]$_SDFFE_PN0P_/SI from scan_in[5]
   [INFO FLW-0960] ECO: before, 10 slew and 0 capacitance violations, worst setup 28.27 ps, worst hold -9.53 ps
   [INFO FLW-0961] ECO:   over a limit at u_dispatch/g_mid[1].u_gate/u_icg/SE, driven by place7146
   [INFO FLW-0964] ECO: 1 cells swapped, 2 hold endpoints below 0, 2 slew and 0 capacitance violations, worst setup 28.27 ps, worst hold -9.53 ps

Two scan inputs miss hold at their chains' first flip-flops, and the
test-enable net that now reaches five copies of one clock gate and the
registers around them is over the slew limit at ten pins, two of them after
the stage. The partition stays on the builder's tree (run 28) until those
are mended: the scan inputs need hold buffers at the block's edge, and the
test-enable fanout to the copies a buffer tree of its own.

Sign-off's timing groups alone (``signoff run signoff/pae_port.toml --only
slack`` on run 34's final database, in a folder of its own) read setup
+28.3 ps at SS and the same scan input below zero at every corner and in
both modes:

.. code-block:: text

   fail hold/func/SS: -0.009798 ns (at least 0), scan_in[1] to u_cfg/stage[96]$_DFF_P_/SI; 1 of 22307 endpoints miss, by 0.009798 ns in all
   fail hold/func/FF: -0.00924 ns (at least 0), scan_in[1] to u_cfg/stage[96]$_DFF_P_/SI; 3 of 22307 endpoints miss, by 0.01309 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.028271 hold_slack_ns=-0.009798

In that run's timing report the capture flip-flop is clocked 30 ps after
the flip-flop whose arrival the input budget counts from, and the port
buffer's 32 ps (13.7 ps of cell, 18.2 ps of wire) were all the path had;
the global route's hold repair at a 10 ps margin had read it as met.

Its netlist and extraction, put in the top of run 33 (built on run 28's
views) by ``make check-flat-timing METRICS_PORT_SIGNOFF=...``, give the
partitions' registers 547.0 to 600.9 ps at SS over the hierarchy, against
548.1 to 625.4 ps with run 28's partition: 24.5 ps earlier at the latest,
and a spread of 53.9 ps for 77.3 ps. The insertion delay over the hierarchy
stays 667.8 ps, set by the top's own latest register, and the skew 120.8 ps
(``runs/flat_timing_3.rst``).

.. image:: pae_port_34_clock.png
   :width: 500
   :alt: the routed clock nets of pae_port in run 34, the designed tree with the clock gates and their copies as one level, drawn by make -f flow/flow.mk port-pictures PORT_PICTURE_RUN=34

Not checked
-----------

Apart from the routed stages of run 34 and the timing groups and flat timing
above, every figure is a placement or global-route estimate. The designed tree
has not been signed off, so its clock slew at sign-off, the equivalence
check with the gate copies and the partition's views at the top are not
known. The designed nets get no non-default rule, which the builder gives its
root nets. The flow's hold repair after the tree stopped at +7.7 ps, short of
its 10 ps margin. The arrival script stops on an SRAM clock pin without a net,
which it did on a tree built without the SRAM taps. The hook's own checks (a
register left on the port's net, a gate behind a gate, cells added by the
builder) have not been seen to fail.
