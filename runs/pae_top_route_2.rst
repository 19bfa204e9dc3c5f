pae_top, routed clean with the key beat multiplexer in the strip
================================================================

Run 14 of the table, built from commit 02f9481 with
``make -f flow/flow.mk top-grt`` and then ``top-final`` on 8 threads, on the
routed partition's views of run 12 (LEF and one Liberty file a corner, each
written in a session of its own). The database was renamed by
``make -f flow/flow.mk top-net-names`` (26 nets) before sign-off.

Run 13's router had stalled at the spine's west end, between the corners of
``u_port0`` and ``u_port4``. Counting the nets that span that mouth in run
13's global route showed 670 of them at x = 26 um, 250 of which were midstate
bits from the key derivation core to the key beat multiplexer, which the
placer had put in the spine together with 670 other cells. The multiplexer's
cone, from the midstate nets to the 64 beat registers (1,152 cells), now
joins the key derivation fence, so that only the 64-bit beat leaves the
strip. Two other changes came from run 13's sign-off report: the held key
loads from ``busy`` (248 setup misses, specification, RTL freeze), and the
flow repairs hold against 25 ps on ``core_clk`` and 88 ps at the partitions'
clock pins, since its estimate had read hold at those pins 77 ps better than
sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - nets spanning the spine's mouth (x = 24 um), placed
     - 709
     - 365
   * - cells in the mouth (x 24 to 34 um)
     - 670
     - 88
   * - global routing
     - no overflow after 18 extra iterations, 13.79% of resources
     - no overflow after 5, 13.10%
   * - setup and hold at global routing, flow's estimate
     - -34.6 and +8.4 ps
     - +0.5 and -83.5 ps (against the 88 ps above)
   * - router violations by iteration
     - 15,486, 3,068, stopped
     - 13,320, 2,183, 1,953, 58, 5, 5, 0
   * - detailed route
     - stopped after two iterations
     - clean in 55 minutes
   * - top's own logic cells
     - 36,107
     - 45,484 (12,207 hold buffers)
   * - sign-off setup, SS, func
     - -113.1 ps, 340 endpoints
     - -61.4 ps, 237 endpoints
   * - sign-off hold, FF
     - -67.1 ps, 2,465 endpoints
     - -52.2 ps, 16 endpoints
   * - slew pins over 0.32 ns, SS
     - 2,258
     - 2,069
   * - LVS shorts
     - 135
     - 0

.. code-block:: text

   [INFO FLW-0907] fence cone: 1152 cells
   [INFO FLW-0905] fence key_derivation: 17109 cells
   Total          6477575        848447           13.10%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of this database (``signoff run signoff/pae_top.toml -j 10
--record``, the command's own lines, shortened) ran on the files of commit
7d747b1 with the patience of 2 that commit 7a828ba added. The partition RTL
of commit 7a828ba entered the working tree after the mutant check had
finished, while only drc was still running, and the levels check read it.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 117 s
   OPEN  electrical   1 of 13 items passed, 157 s
           fail slew/func/SS: 2069 pins over; worst u_distribute/u_keygen/u_sha_core/_16742_/C 9.245 ns (at most 0.32)
           fail capacitance/func/SS: 7 pins over; worst u_ahb_regs/_4962_/Y 34.07 fF (at most 23.04)
   OPEN  slack        26 of 30 items passed, 157 s
           fail setup/func/SS: -0.061394 ns (at least 0), u_distribute/state[0]$_SDFFE_PN0P_/QN to u_handshake/core_key[341]$_DFFE_PP_/D; 237 of 10980 endpoints miss
           fail hold/func/FF: -0.052203 ns (at least 0), p7_rxo_ready to u_port7/rxo_ready; 16 of 11035 endpoints miss
           fail setup/shift/SS: -0.015595 ns (at least 0), core_rst_n to u_handshake/core_key[341]$_DFFE_PP_/D; 51 of 11045 endpoints miss
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  macros       7 of 7 items passed, 881 s
   PASS  crossings    10 of 10 items passed, 947 s
   PASS  clocks       16 of 16 items passed, 1628 s
   FAIL  lvs          7 of 8 items passed, 1660 s
           fail pending/shorts: nothing fails under the pending row pae_top:lvs:shorts: remove the row
   PASS  power        4 of 4 items passed, 1961 s
   PASS  bench        14 of 14 items passed, 1990 s
   PASS  rtl          6 of 6 items passed, 2006 s
   PASS  routing      6 of 6 items passed, 2090 s
   PASS  gatesim      20 of 20 items passed, 2252 s
   FAIL  ir           1 of 2 items passed, 2344 s
           fail drop/VDD: 3.1854 % (at most 2), 22.3 mV at clkbuf_3_4_0_clock_tap_spine0 (68.202, 181.71)
   PASS  mutants      2 of 2 items passed, 3082 s
   FAIL  drc          3 of 5 items passed, 6718 s
           fail rule/M4.W.3: 16869 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (27.94, 179.63) in pae_top, ...
           fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (433.81, 186.42) in pae_top, ...
           note: the deck ran on 570 of the die's 2850 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail pae_port: build/signoff/pae_port/report.json says FAIL, but changed since: rtl/pae_parser.sv, rtl/pae_emit.sv, rtl/pae_keygen.sv
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL pae_top (not signed off): 23 passed; failed: ir, drc, lvs, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The VDD drop is the top's first IR figure. Its worst point is a clock buffer
of the spine's west tap in the spine's lowest row, where that tap's 45
buffers and delay cells sit between x = 33 and 78 um. The DRC markers on M7
lie on the trunk's double-width wires. Those on M4 are the M4 enclosures,
0.216 x 0.096 um, of the via4-5 arrays that join each partition's M5 straps
to the SRAMs' M4 rails (``VIA_via4_5_216_96_2_1_250_58``, 6,376 of them in
the partition's GDS), so they come from the partition's SRAM grid. The
partition's own DRC run, on 65 of its 324 windows, reported none. The levels check fails because the
partition's own sign-off failed and its RTL has changed since (commit
7a828ba, after this run was built). The lvs check failed only on the pending
row of run 13's shorts, which has been removed.

Three causes stand behind the misses, and each is for the flow to mend in
the next run rather than by hand.

- The slew misses sit on constant nets inside the key derivation core. A
  TIEHI cell drives 506 pins (``net125``) and an inverter 764
  (``_10021_``). The tie fanout repair at the floorplan had split them, and
  the removal of synthesis buffers ahead of timing-driven global placement
  joined the loads again. No tie or inverter drives more than 50 pins in
  ``2_1_floorplan.odb``, the tie drives 506 in ``3_3_place_gp.odb``, and
  both are as above in ``3_4_place_resized.odb``. The flow's repair skips constant nets, and
  sign-off does not.
- Both setup misses run from one register through a chain of about twenty
  buffers in series to the 512 enables of the handshake's key register, as
  the held key's enables did in run 13. Slew repair strings the buffers
  along the net's route through the strip. ``repair_design -buffer_gain``
  would build a tree for such nets first.
- The 16 hold misses are the partitions' flow-control inputs
  (``p*_rxo_ready``, ``p*_txo_ready``). The flow's estimate of the trunk
  puts a partition's clock pin 70 ps earlier at FF than the extraction
  (287 ps at global routing against 357 ps in run 13's sign-off), so at SS
  it saw no setup room for more delay on these inputs. Sign-off's SPEF
  gives the trunk's east runs 13.3 to 14.9 ohm/um and about 0.11 fF/um
  (``clock_trunk_middle_net``: 2,782 ohm and 23.7 fF over 187 um with its
  pins), against the 5.93 ohm/um and 0.176 fF/um of
  ``PAE_TRUNK_WIRE_RC``, so the extracted wire is about 1.6 times slower.
  The estimate wants the extraction's figures, after which the two
  uncertainties above can go.

The extracted SPEF of the flow and of sign-off are the same size here
(69.7 MB), so an ECO stage on the routed database that reads the flow's own
extraction would see these misses as sign-off does.

The rest of the project's checks on this database: ``make check-slvt`` gives
12.38% SLVT among the top's own cells and 9.96% over the design, ``make
check-channels`` 8.016 um plain channels, and ``make scan-sim-top`` passes
(67 chains of 818 to 1,625 flip-flops, 89,924 flip-flops, with the
partitions' run 12 netlists). Flat timing (``make check-flat-timing``)
reads, at SS in func, setup -183.8 ps, hold +20.4 ps, insertion delay
643.4 ps against 595 and skew 83.1 ps, and at FF setup +106.2 ps, hold
+1.3 ps, insertion delay 497.2 ps and skew 160.2 ps against 100. The trunk
is slower than planned at SS, and the top's delay chains, which balance the
top's registers to the partitions' at SS, scale with the cells and leave the
top's registers early at FF.
