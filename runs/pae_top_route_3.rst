pae_top, routed with the trunk and constant-net changes
=======================================================

Run 17 of the table, built from commit 0bbc388 on 8 threads from synthesis
to the final stage, then renamed by ``make -f flow/flow.mk top-net-names``
(26 nets). The flow ran on partition views written from run 16's global
route (estimated wires, the built tree propagated, one corner a session),
since the partition was still in detailed routing. Sign-off ran on the views
of the routed partition (run 16, ``make -f flow/flow.mk port-views``), whose
LEF is the same file.

Four changes follow run 14's sign-off.

- After global placement every inverter or buffer on a tie cell becomes a
  tie cell, and each tie cell then gets one load. Timing-driven placement
  starts by removing every buffer, which had joined 506 loads on one TIEHI
  cell and 764 on an inverter of a TIELO cell in the key derivation core.
  This run folded 3 inverters and inserted 259 TIELO and 1,420 TIEHI cells.
- The trunk is triple width on M6 and M7, since double width broke M7.W.3
  on short pieces, and its wire estimate follows run 14's extraction scaled
  to that width (9.3 ohm/um and 0.12 fF/um instead of 5.93 and 0.176).
- The 88 ps of extra hold uncertainty at the partitions' clock pins is gone
  from the flow's SDC. The first tree attempt of this run, with it still in
  place, stopped at the buffer limit (RSZ-0060, 7,626 hold buffers, 5,703
  endpoints). The tree stage was then run again on the placed database,
  with those lines taken out of its SDC.
- Clock tree and delay buffers get four sites of placement padding on each
  side, against run 14's VDD drop under a tap's 45 buffers in one row, and
  repair keeps a 20% capacitance margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 17
   * - top target for the registers' clock, estimate
     - not recorded
     - 621.5 ps (partition pins 299.3 ps, plus 322.3 ps inside)
   * - delay buffers on the taps
     - not recorded (45 buffers and delay cells at the west tap)
     - 19 to 26 a tap, 206 in all
   * - global routing
     - no overflow after 5 extra iterations, 13.10%
     - no overflow, 13.02%
   * - setup and hold at global routing, flow's estimate
     - +0.5 and -83.5 ps (against 88 ps)
     - -1.6 and -9.5 ps (against 25 ps)
   * - router violations by iteration
     - 13,320, 2,183, 1,953, 58, 5, 5, 0
     - 15,362, 2,975, 2,605, 95, 23, 18, 18, 0
   * - detailed route
     - 55 minutes
     - 56 minutes
   * - top's own logic cells
     - 45,484 (12,207 hold buffers)
     - 44,599 (9,724 hold buffers, 1,676 tie cells)

.. code-block:: text

   [INFO FLW-0951] constant nets: 3 inverters and buffers on tie cells became tie cells
   [INFO RSZ-0042] Inserted 259 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 1420 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO FLW-0941] partition clock pins: mean 299.3 ps, spread 0.8 ps, plus 322.3 ps inside; top target 621.5 ps
   Total          6493538        845479           13.02%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/pae_top.toml -j 14 --record`` on this database ran
every check in 86 minutes. The command's own lines, shortened:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 181 s
           fail slew/func/SS: 267 pins over; worst wire15912/A 0.765 ns (at most 0.32), wire26305/A 0.6058 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_ahb_regs/_5360_/Y 24.71 fF (at most 23.04)
   OPEN  slack        27 of 30 items passed, 182 s
           fail setup/func/SS: -0.054918 ns (at least 0), u_distribute/u_keygen/u_sha_core/busy$_SDFF_PN0_/QN to u_distribute/u_keygen/u_sha_core/window[10][15]$_DFF_P_/D; 159 of 10980 endpoints miss, by 3.877 ns in all
           fail hold/func/FF: -0.009748 ns (at least 0), p5_txo_ready to u_port5/txo_ready; 6 of 11035 endpoints miss, by 0.02644 ns in all
   PASS  crossings    10 of 10 items passed, 216 s
   PASS  bench        14 of 14 items passed, 1088 s
   PASS  rtl          6 of 6 items passed, 1137 s
   ERROR ir           0 of 2 items passed, 1256 s
           error drop/VSS: power.sources: ['M9', 19.803, 60.27] lies on no wire of VSS
           error drop/VDD: power.sources: ['M9', 22.928, 10.27] lies on no wire of VDD
   PASS  routing      6 of 6 items passed, 1419 s
   PASS  lvs          7 of 7 items passed, 1840 s
   PASS  mutants      2 of 2 items passed, 2506 s
   FAIL  drc          3 of 5 items passed, 5147 s
           fail pending/rule/M4.W.3: nothing fails under the pending row pae_top:drc:rule/M4.W.3: remove the row
           fail pending/rule/M7.W.3: nothing fails under the pending row pae_top:drc:rule/M7.W.3: remove the row
           note: the deck ran on 593 of the die's 2964 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail pae_port: build/signoff/pae_port/report.json says FAIL
   SIGNOFF FAIL pae_top (not signed off): 24 passed; failed: ir, drc; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The drc failures are run 14's two pending rows: the M4.W.3 markers of the
partition's SRAM vias and the M7.W.3 markers of the trunk are gone, and the
rows were removed after this run. The levels check reads the partition's
own sign-off of run 16, which fails on hold alone.

The ir check stopped on bump points that no longer lie on the M9 straps,
since the die grew to 750.708 x 382.860 um with the new partition and the
points in ``signoff/pae_top.toml`` were those of run 14's die. They were
regenerated with ``make -f flow/flow.mk top-sources`` and the check was run
again on the same database, with that one change, by ``signoff run
signoff/pae_top.toml --only ir -j 3``:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1278 s
           fail drop/VDD: 3.5543 % (at most 2), 24.9 mV at clkbuf_3_4_0_clock_tap_spine0 (69.228, 183.87)
           note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 360 points of power.sources

VSS drops 1.557%. The project's scripts on runs 16 and 17:

.. code-block:: text

   flat_timing: func SS: worst setup slack -203.7 ps, MISSED
   flat_timing: func SS: worst hold slack -26.3 ps, MISSED
   flat_timing: func SS: core_clk insertion delay 704.1 ps at u_distribute/u_keygen/inner_mid[138]$_DFFE_PP_/CLK over 88936 registers, at most 595, MISSED
   flat_timing: func SS: core_clk skew 122.6 ps, earliest at u_port3/g_core[1].u_core/window[13][6]$_DFF_P_/CLK, at most 100, MISSED
   flat_timing: func FF: worst hold slack 0.6 ps, met
   flat_timing: func FF: core_clk skew 132.3 ps, earliest at u_scheduler/time_nsec[26]$_DFF_P_/CLK, at most 100, MISSED
   flat_timing: shift SS: worst setup slack 15.9 ps, met
   ir_maps: u_port5  VDD top 2.351% + own 0.343% = 2.694% at peak load, 3.368% at 1.25 times, at most 3%
   slvt_share: design (8 x pae_port and pae_top)         70086 of   650543 cells SLVT, 10.77%
   channels: PASS

What the run shows, and what the next run takes from it:

- The constant nets are gone, and with them the slew misses of run 14. The
  267 pins left are on long two-pin nets between repair buffers (for
  example ``net26303``, BUFx24 to BUFx12 over 96 x 179 um) and on partition
  outputs into ``u_distribute`` (``sts_rdata[278]`` from ``u_port4`` over
  173 um).
- Setup is limited by the same pattern as in run 14 on another net: slew
  repair strings about fourteen BUFx16f and BUFx24 in series on the key
  derivation core's ``busy`` net to its window registers' enables, about
  0.9 ns of the path. Shift setup now passes.
- Hold at the partitions' inputs fell from -52.2 ps to -9.7 ps once the
  trunk's estimate followed the extraction. Over the hierarchy the top's
  registers are clocked at 634 to 704 ps at SS and the partitions' at 582 to
  667 ps, so the top was balanced about 50 ps late on views written from the
  partition's global route. The insertion delay (704.1 ps against 595) and
  the skew follow from that and from the delay chains, 19 to 26 buffers a
  tap.
- The VDD drop rose to 3.554% at the same buffer as in run 14. The map shows
  it along the spine's lowest row on the west side, from about x = 20 to
  150 um; the placement padding of the clock buffers did not lower it.
