Static IR drop at peak load, runs 21 and 25
===========================================

The drop below is read from sign-off's IR outputs of the partition of run 21
and the top of run 25, the two levels that sign-off passed on ``ir``. Each
rail's voltage file holds one row per instance (187,219 in the partition,
141,328 at the top). ``make ir-table`` turns them into the table of
``pae_top_25_port_21_ir_table.rst``, and ``make ir-maps IR_TOP_RUN=25
IR_PORT_RUN=21`` draws the maps below, both with ``build/signoff`` holding
those two sign-offs. The power of the SRAMs rests on
their typical-only Liberty and the specification's added budget, so every
figure here is an estimate.

Peak load
---------

Both sign-offs take their activity from the bench's ``workload`` run on the
final netlists, counted from 1,394.15 to 5,873.53 ns. ``make
workload-activity`` ran the same run on the RTL and measured that window
from its trace (Testbench, Peak-load run):

.. code-block:: text

   workload_activity: window 1394.15 to 5873.53 ns, cycles 1185 to 4994 (3810 rising edges of core_clk)
   workload_activity: rxi data 0.013 to 0.017 toggles a bit a cycle, valid 100.0 to 100.0% of cycles, beats taken in 3.5 to 5.0%, 32.9 to 39.0% of bits changed from beat to beat, 28.5 to 39.9% from message to message at the same beat, messages of 7, 9, 10 beats
   workload_activity: port 5 38 messages in the window, one every 95.38 cycles, at most 100, met
   workload_activity: u_port5 key phase flips in cycles 2849 (inside the window), 7806 (outside the window)
   workload_activity: key switch under load in cycle 2849, 1664 cycles into the window and 2145 before its end, at all 8 ports
   workload_activity: PASS

Every port completes a message every 95.35 to 95.41 cycles in the window,
and the key switch falls in its middle on the same cycle at all eight
partitions. Sign-off's power check annotated 100% of the pins from this run
(131,631 at the top, 267,206 in the partition) and read 50.54 mW for the
partition, 28.1 mW of it in the SRAMs, and 410.9 mW for the design, in which
each partition counts with its own run's power.

How the levels add
------------------

The partition's own drop adds to the top's drop where the top feeds it. The
top's voltage file gives each partition one voltage, at its centre, and the
partition's worst own drop is added to it at all eight instances. Static drop
is linear in the load current, so the figure at 1.25 times peak load is the
peak figure times 1.25. Sign-off judges each level at peak load against its
share, 0.4% in the partition and 2% at the top. The specification's 3% at
1.25 times holds over both levels and at the top's own cells. The supply is
0.7 V.

.. list-table::
   :header-rows: 1

   * - instance
     - VDD at peak, partition + top (%)
     - VDD at 1.25 times (%)
     - VSS at peak, partition + top (%)
     - VSS at 1.25 times (%)
   * - ``u_port0``
     - 0.343 + 1.537 = 1.880
     - 2.350
     - 0.332 + 1.250 = 1.583
     - 1.979
   * - ``u_port1``
     - 0.343 + 1.581 = 1.924
     - 2.404
     - 0.332 + 1.395 = 1.727
     - 2.159
   * - ``u_port2``
     - 0.343 + 1.151 = 1.494
     - 1.867
     - 0.332 + 0.669 = 1.001
     - 1.251
   * - ``u_port3``
     - 0.343 + 1.538 = 1.881
     - 2.351
     - 0.332 + 1.098 = 1.430
     - 1.788
   * - ``u_port4``
     - 0.343 + 1.542 = 1.885
     - 2.356
     - 0.332 + 1.290 = 1.622
     - 2.028
   * - ``u_port5``
     - 0.343 + 1.596 = 1.938
     - 2.423
     - 0.332 + 1.443 = 1.775
     - 2.219
   * - ``u_port6``
     - 0.343 + 1.155 = 1.497
     - 1.872
     - 0.332 + 0.706 = 1.039
     - 1.298
   * - ``u_port7``
     - 0.343 + 1.552 = 1.895
     - 2.369
     - 0.332 + 1.148 = 1.481
     - 1.851

The ports of the third column (``u_port2`` and ``u_port6``) see the least
drop from the top, and the second column the most. At ``u_port5`` the VDD drop
is 2.40 mV in the partition and 11.17 mV in the top's grid, 13.57 mV in all.

Before and after
----------------

The first figures are those of the partition's first sign-off (run 10) and
of the top's first (run 14, on the partition of run 12). Only the worst of
each was kept in the records and in ``signoff/pending``: run 14's own outputs
are no longer at hand, so its drop under each partition instance is not
known apart from ``u_port1``, the worst, and the count of six partitions
over 3%.

.. list-table::
   :header-rows: 1

   * - where
     - rail
     - first figures, at peak
     - runs 21 and 25, at peak
     - at 1.25 times
     - limit
   * - ``pae_port``, worst cell
     - VDD
     - 0.654% (4.58 mV) at ``u_sa_check/u_replay/u_ram``, run 10
     - 0.343% (2.40 mV) at ``clkbuf_sram_3``
     - 0.428%
     - 0.4% at peak
   * - ``pae_port``, worst cell
     - VSS
     - 0.591% (4.14 mV) at ``u_sa_check/u_replay/u_ram``, run 10
     - 0.332% (2.33 mV) at ``clkbuf_sram_3``
     - 0.416%
     - 0.4% at peak
   * - ``pae_top``, worst instance
     - VDD
     - 3.185% (22.3 mV) at ``clkbuf_3_4_0_clock_tap_spine0``, run 14
     - 1.596% (11.17 mV) at ``u_port5``
     - 1.994%
     - 2% at peak
   * - ``pae_top``, worst instance
     - VSS
     - 1.747%, run 14, place not recorded
     - 1.443% (10.10 mV) at ``u_port5``
     - 1.803%
     - 2% at peak
   * - both levels, worst instance
     - VDD
     - 0.336% + 2.348% under ``u_port1``, 3.355% at 1.25 times, six
       partitions over 3%
     - 1.938% under ``u_port5``
     - 2.423%
     - 3% at 1.25 times
   * - both levels, worst instance
     - VSS
     - within 3% at 1.25 times, figure not kept
     - 1.775% under ``u_port5``
     - 2.219%
     - 3% at 1.25 times
   * - trunk buffers (``clock_trunk_*``)
     - VDD
     - not recorded
     - 0.971% (6.80 mV) at ``clock_trunk_port1``
     - 1.214%
     - 3% at 1.25 times
   * - trunk buffers (``clock_trunk_*``)
     - VSS
     - not recorded
     - 0.966% (6.76 mV) at ``clock_trunk_port1``
     - 1.207%
     - 3% at 1.25 times
   * - tap buffers (``clock_tap_*``)
     - VDD
     - not recorded
     - 0.482% (3.37 mV) at ``clock_tap_spine3``
     - 0.603%
     - 3% at 1.25 times
   * - tap buffers (``clock_tap_*``)
     - VSS
     - not recorded
     - 0.548% (3.83 mV) at ``clock_tap_spine3``
     - 0.684%
     - 3% at 1.25 times
   * - trees behind the taps (``clkbuf_*_clock_tap_*``)
     - VDD
     - 3.185% at ``clkbuf_3_4_0_clock_tap_spine0``, run 14
     - 0.747% (5.23 mV) at ``clkbuf_4_0__f_clock_tap_spine3``
     - 0.934%
     - 3% at 1.25 times
   * - trees behind the taps (``clkbuf_*_clock_tap_*``)
     - VSS
     - not recorded
     - 0.823% (5.76 mV) at ``clkbuf_4_0__f_clock_tap_spine3``
     - 1.028%
     - 3% at 1.25 times

Hot spots of the first figures
------------------------------

The partition's first hot spot was the replay SRAM on the west edge
(``u_sa_check/u_replay/u_ram`` at 9.4, 33.5 um), on both rails. Its M4 rails
took their current from the M5 straps at the core's 5.4 um pitch through a
few M5 to M6 vias over the macro, so the cause lay in the grid over the SRAM
rails. The straps over the SRAMs went to 2.16 um in run 12, where a
floorplan-only analysis of the SRAM loads fell from 144 mV to 50 mV, and run
12's sign-off read VDD 0.336%.

Run 12 then showed VSS 0.469% at a clock tree buffer in the partition's
north-west (``clkbuf_5_20_0_core_clk_regs`` at 30.9, 157.7 um). It was gone
in run 16 (0.33%), whose tree was built anew with the SRAM clock buffers
taken two levels higher and the core one placement step wider and higher.
The records name neither its layer nor a single cause.

The top's first hot spot was VDD under the west tap of the spine
(``clkbuf_3_4_0_clock_tap_spine0`` at 68.2, 181.7 um), where that tap's 45
buffers and delay cells stood in the spine's lowest row between x = 33 and
78 um. The cause was the grid. The top's M5 straps began 0.54 um from the
partitions' edges, above the first M1 and M2 rail of the spine (184.387 um
against 183.870 um), so that rail got no via to the straps and was fed only
from the spine's ends. Placement padding around the clock cells in run 17
did not lower it (3.554%). Run 19 brought the straps to 0.27 um from the
partitions' edges, and the drop at the spine's row was gone.

Over both levels the first figures were set by the top's grid above the
partitions: 2.348% of the top under ``u_port1`` in run 14, and 2.351% under
``u_port5`` from run 19 to run 22, once the spine's row was mended. The
partitions draw nearly all of the current, and it runs sideways from the
bumps through the M7 straps at a 10.8 um pair pitch, fed at three points per
strap under each pad. Run 24 took the M7 straps to 5.4 um, which the grid
study had put at 1.592% against 2.124%, and fed each rail along the pads'
whole height (1,200 points a rail instead of 360). Run 25 reads 1.596%.

The clock buffers of the spine were checked as a hot spot of their own. The
trunk's partition buffers are the top's worst logic cells (``clock_trunk_port1``
and ``clock_trunk_port5`` at 6.80 mV on VDD), because they stand at the
partitions' clock pins in the middle of the spine, between the two
partitions that draw the most through the top's grid. The taps and the trees
behind them stay below 0.83%. Inside the partition the worst cells are the
SRAM clock buffers at the row ends beside the west SRAMs (``clkbuf_sram_3``
at 19.3, 128.3 um, 86% of the partition's share), and the hash cores reach
1.92 mV.

Maps
----

The maps show the worst drop in each bin, from none (dark blue) to the
limit (red), with white beyond it. The scale is in mV and in percent of the
0.7 V supply, and the limit is marked. The top's map is scaled to its 2%,
the partition's to its 0.4%, and the map of both levels, in which each
partition carries the top's drop at its instance, to 2.4% at peak (3% at 1.25
times). Full-size maps are in ``build/handoff/ir``.

.. image:: pae_top_25_port_21_ir_vdd.png
   :width: 600
   :alt: VDD drop of both levels at peak load, runs 21 and 25

.. image:: pae_top_25_port_21_ir_vss.png
   :width: 600
   :alt: VSS drop of both levels at peak load, runs 21 and 25

.. image:: pae_top_25_ir_vdd.png
   :width: 600
   :alt: VDD drop of the top at peak load, run 25

.. image:: pae_top_25_ir_vss.png
   :width: 600
   :alt: VSS drop of the top at peak load, run 25

.. image:: pae_port_21_ir_vdd.png
   :width: 400
   :alt: VDD drop of the partition at peak load, run 21

.. image:: pae_port_21_ir_vss.png
   :width: 400
   :alt: VSS drop of the partition at peak load, run 21

Checks and what was not covered
-------------------------------

``make workload-activity``, ``make ir-table`` and ``make check-ir-maps``
passed. Each failed on its bad input: ``make workload-activity-fails`` (the
window ended at 3,000 ns, before the switch), ``make ir-table-fails`` (a
voltage file cut in line 5,000, and a missing one) and ``make
check-ir-maps-fails`` (30 mV more in the partition):

.. code-block:: text

   workload_activity: FAIL, key phase flips inside the window in cycles none, not once at all ports
   ir_table: cannot run, build/metrics/cases/ir_table/cut_top/ir/VDD.voltage.csv line 5000 cannot be read: FILLER_1402_10969,VD
   ir_table: cannot run, build/metrics/cases/ir_table/no_vss_port/ir/VSS.voltage.csv cannot be read (No such file or directory)
   ir_maps: FAIL, drop over 3% at 1.25 times peak load: u_port0 VDD, u_port1 VDD, ...

Not covered: the top's drop across a partition's area, since the top's
voltage file gives each partition one voltage. The partition's sign-off
takes the activity of ``u_port0`` alone, and the top counts each of the
eight partitions with that run's 50.54 mW, so the other ports' framings
(``ipv4``, ``ipv6``, ``l2_vlan``) do not change the partitions' power. Neither
level was built or signed off again for this record, and the RTL run of the
workload used the clock gate model of the scan simulation
(``tb/scan/icg_cells.v``) where sign-off uses its own.
