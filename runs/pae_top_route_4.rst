pae_top, rebalanced on the routed partition, with fanout trees and the spine's rails joined
===========================================================================================

Run 19 of the table, from commit 21c7e30 on 8 threads, from the floorplan
(the synthesized netlist of run 17 was kept). The partitions' views were those
of the routed partition of run 16 through the tree and routing; sign-off read
the views written from run 18, whose only change is one clock buffer's
threshold voltage inside the partition. Three changes against run 17:

- The partitions' macro grid keeps the top's straps 0.27 um from the
  partitions' north and south edges instead of 0.54 um. With 0.54 um the first
  rail of each row band beside a partition lay half inside the halo and got no
  via to the M5 straps: the VDD straps of the spine began at 184.387 um, above
  its lowest rail at 183.870 um, which was fed only from the spine's ends.
  Run 17's worst VDD drop (3.554%) sat on that row. The straps now begin at
  183.847 um.
- Before the design repair after global placement, every signal net of 48
  loads or more gets a buffer tree by location, 24 loads a group
  (``flow/pae_top/pre_resize.tcl``): 1,069 BUFx4f on 68 nets. Run 17's setup
  miss ran through fourteen BUFx16f and BUFx24 that the repair had strung in
  series along the key derivation core's select net (about 870 loads).
- After the flow's repair at global routing, a second design repair and a
  second timing repair on the nets as routed, and the design repair keeps a
  20% slew margin (``flow/pae_top/post_global_route.tcl``).

The tree was balanced on the routed partition's views, whose clock pin
carries 259.2 ps from pin to register at SS where the views of the
partition's global route carried 322.3 ps; the top's target fell from
621.5 ps to 557.1 ps, and the taps' delay chains from 19 to 26 buffers to 16
to 23. The flow's lines:

.. code-block:: text

   [INFO FLW-0931] fanout trees: 1069 buffers on 68 nets of 48 loads or more
   [INFO FLW-0941] partition clock pins: mean 297.9 ps, spread 0.8 ps, plus 259.2 ps inside; top target 557.1 ps
   [INFO FLW-0942] clock_tap_strip1: 911 clock pins, mean 553.7 ps against 557.1 ps, spread 34.3 ps, 21 delay buffers
   [INFO FLW-0942] clock_gate_tap0: 1156 clock pins, mean 556.3 ps against 557.1 ps, spread 44.4 ps, 16 delay buffers
   [INFO FLW-0940] after global routing, the flow's repair: 21 slew and 0 capacitance violations, setup 0.8 ps, hold -48.7 ps
   [INFO FLW-0940] after global routing, a second design repair: 18 slew and 0 capacitance violations, setup 0.8 ps, hold -48.7 ps
   [INFO FLW-0940] after global routing, a second timing repair: 18 slew and 0 capacitance violations, setup 0.8 ps, hold -48.7 ps

The flow's hold figure is not sign-off's: the flow's SDC of this build,
written at the top's synthesis (kept from run 17, dated before the change),
still holds the 88 ps hold uncertainty on the partitions' clock pins that the
functional SDC no longer has, and the SDC read again after the tree leaves a
pin's uncertainty in place. Whether run 17's own repair saw it too was not
checked. The worst path above (p2_txo_ready into u_port2) reads
-48.7 ps against 88 ps of uncertainty, where sign-off takes 8 ps. A build from
a clean checkout copies the current SDC. The second repairs after global
routing changed little: 21 slew violations became 18 and timing did not move.

Global routing had no overflow (13.26% of the tracks used). Detailed routing
went from 15,130 violations to 3,166, 2,580, 120, 17, 1, 1 and 0 in 39
minutes at 8.6 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - top target of the tree, SS
     - 621.5 ps
     - 557.1 ps
   * - delay buffers on the taps
     - 206
     - 174
   * - top's own logic cells (hold buffers, tie cells)
     - 44,599 (9,724, 1,676)
     - 47,483 (11,953, 1,676)
   * - top's cell area
     - 5,501.9 um2
     - 5,736.4 um2
   * - global route
     - 0 overflow, 13.02%
     - 0 overflow, 13.26%
   * - detailed route
     - 56 minutes
     - 39 minutes

``signoff run signoff/pae_top.toml -j 8 --record`` on this database ran
every check in 151 minutes, most of them in drc. It was started while the partition's own
sign-off of run 18 was still running, so its ir check, which takes each
partition's current from the partition's sign-off, found no power there yet:
it read the top's own cells alone (6.5 mW where the design draws 0.411 W) and
passed VDD at 0.63%. That check was run again on the same database after the
partition's sign-off had ended, by ``signoff run signoff/pae_top.toml --only
ir -j 4``, and its figure is the one that counts; it is listed after the full
run. The command's own lines, shortened:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 175 s
   OPEN  electrical   1 of 13 items passed, 279 s
           fail slew/func/SS: 33 pins over; worst u_distribute/u_keygen/u_sha_core/_16898_/C 0.4136 ns (at most 0.32), u_distribute/u_keygen/u_sha_core/_16912_/C 0.4136 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_ahb_regs/_5484_/Y 25.83 fF (at most 23.04)
           fail slew/func/TT: 7 pins over; worst wire16716/A 0.37 ns (at most 0.32), wire16702/A 0.365 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst wire16716/A 0.3693 ns (at most 0.32), wire16702/A 0.3643 ns (at most 0.32)
           (and the same in shift mode, and the capacitance pin at TT and FF)
   FAIL  slack        28 of 31 items passed, 280 s
           fail pending/setup/*: nothing fails under the pending row pae_top:slack:setup/*: remove the row
           fail hold/func/FF: -0.040307 ns (at least 0), p4_txo_ready to u_port4/txo_ready; 12 of 11035 endpoints miss, by 0.2559 ns in all
           fail hold/shift/FF: -0.040307 ns (at least 0), p4_txo_ready to u_port4/txo_ready; 12 of 11034 endpoints miss, by 0.2559 ns in all
   PASS  crossings    10 of 10 items passed, 294 s
   PASS  rtl          6 of 6 items passed, 1496 s
   PASS  lvs          7 of 7 items passed, 1786 s
   PASS  power        4 of 4 items passed, 2163 s
   FAIL  ir           2 of 3 items passed, 2798 s
           fail pending/drop/VDD: nothing fails under the pending row pae_top:ir:drop/VDD: remove the row
   PASS  routing      6 of 6 items passed, 2891 s
   PASS  mutants      2 of 2 items passed, 4076 s
   PASS  drc          3 of 3 items passed, 9006 s
           note: the deck ran on 593 of the die's 2964 windows; --seed draws others
           note: 463641 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail pae_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pae_top (not signed off): 25 passed; failed: ir, slack; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check is decided when the run starts, and the partition's
sign-off had then not written its report. Run alone afterwards by
``signoff run signoff/pae_top.toml --only levels``, it passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 9 s

The same timing put 6.5 mW into ``runs/signoff.csv`` as the top's power,
which leaves out the partitions; the ir check run again below read 0.411 W
for the whole design. The pending rows of run 17's setup miss and of the
levels check were removed after this run.

The ir check run again, alone:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1304 s
           fail drop/VDD: 2.3509 % (at most 2), 16.5 mV at u_port5 (295.104, 94.953)
           note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 360 points of power.sources

Setup passes at every corner and mode (+25.4 ps at SS in func, where run
17 missed by 54.9 ps), and the pending setup row was removed. Hold misses by
40.3 ps at FF on twelve of the partitions' flow-control inputs. At FF
sign-off reads u_port4's clock pin at 322.9 ps, and every trunk stage after
the first 12 to 19 ps slower than the flow's estimate of u_port2's branch
(266.0 ps at its pin), so the partitions' registers are clocked later than
the flow balanced them against. The slew misses fell from 267 pins to 33,
and the worst is now about twenty inputs of the key derivation core at
0.414 ns. The VDD drop at the spine's lowest row is gone (the map in
``pae_top_ir_vdd.png``), and the worst VDD drop is now the top's grid over
u_port5, 2.351% against 2%; VSS is 1.557%.

Over the hierarchy (``make check-flat-timing`` on runs 18 and 19):

.. code-block:: text

   flat_timing: func SS: worst setup slack -181.1 ps, MISSED
   flat_timing: func SS: worst hold slack 15.9 ps, met
   flat_timing: func SS: pae_top  core_clk arrival 585.7 to 635.8 ps
   flat_timing: func SS: u_port4  core_clk arrival 599.3 to 667.5 ps
   flat_timing: func SS: core_clk insertion delay 667.5 ps at u_port4/u_txi_parser/cap_bytes[34]$_DFF_P_/CLK over 88936 registers, at most 595, MISSED
   flat_timing: func SS: core_clk skew 86.0 ps, earliest at u_port7/g_core[1].u_core/window[13][6]$_DFF_P_/CLK, at most 100, met
   flat_timing: func FF: worst setup slack 96.9 ps, met
   flat_timing: func FF: worst hold slack 2.3 ps, met
   flat_timing: func FF: pae_top  core_clk arrival 352.3 to 430.4 ps
   flat_timing: func FF: u_port4  core_clk arrival 455.7 to 512.2 ps
   flat_timing: func FF: core_clk skew 159.9 ps, earliest at u_handshake/core_switch_sec[34]$_DFFE_PP_/CLK, at most 100, MISSED
   flat_timing: shift SS: worst setup slack 499.4 ps, met
   flat_timing: shift SS: worst hold slack 15.9 ps, met

The setup miss over the hierarchy is one net: an INVx13 at x = 82 um in the
spine drives cfg_data[60] of all eight partitions, out to u_port3's pin at
x = 659 um, unbuffered, and the wire with u_port3's first buffer takes
961 ps. No limit holds a partition's input pin, in the flow or in sign-off.
At SS the top's registers (586 to 636 ps) now sit among the partitions'
(582 to 668 ps) and the skew passes; at FF the top's delay chains of LVT
buffers speed up more than the trunk's wires and the partitions' SLVT trees,
and the top's registers come about 80 ps early.
