pae_top, with the trunk's runs held on M6 and M7, every pin held to the slew limit, and SLVT delay chains
========================================================================================================

Run 20 of the table, from commits bbecfd7 and ba5b2b2 on 8 threads, from the
floorplan, with the synthesized netlist of run 17 (the flow's SDC copied
again from the current functional SDC, so that the 88 ps hold uncertainty at
the partitions' clock pins that run 19 still carried is gone). The
partitions' views are those of the signed-off partition of run 18. Changes
against run 19:

- The trunk's wire estimate (``PAE_TRUNK_WIRE_RC``) is 1.55e-2 kohm/um and
  0.10 fF/um, set so that the estimate after placement gives each stage the
  wire delay that sign-off's extraction of run 19 gave it at SS (32 to 37 ps
  for a run east of 187 um, where run 19's figure estimated 22 to 25 ps).
- After global routing, the guides of the trunk's long runs on M5 and M4
  move to M7 and M6 (``FLW-0943``: 5 runs, 269.6 um, all on the root net's
  run north, which run 19 routed on M5 at 25.6 ohm/um).
- The top's delay chains are SLVT ``BUFx4f``, as the trunk and the
  partitions' trees are.
- Each net that reaches more than one partition gets a buffer at each
  partition's pins (664 buffers on 83 nets).
- After global routing, one design repair at 35% slew and 30% capacitance
  margins replaces run 19's second design and timing repairs, and the
  drivers of nets still over a limit are sized up.
- The top's SDCs hold every pin to 320 ps of slew, and output ports far from
  their port buffer get a buffer at the port.

The last two came from this run. Its first global route stopped in the
second timing repair, whose incremental route failed with GRT-0229 (an
edge's usage read 65535 at the spine's south edge beside ``u_port5``'s
pins); that repair was dropped and global routing run again. That global
route read setup -84.2 ps in the flow's estimate, on ``cfg_valid[3]`` into
``u_port3``: one ``CKINVDCx16`` drove about 600 um of wire to the
partition's pin, 771.7 ps and 2.3 ns of slew, which no limit held. The
global route was then resumed twice from its saved database, in sessions of
their own that are not part of the flow's make targets, with the limit of
320 ps on the design that the SDCs now carry: a design repair at the
margins above (67 pins over the limit to 64, setup -83.5 to -12.6 ps), and
then a buffer at each of the 61 scan output ports over the limit and
another design repair (64 pins to 1). A build from a clean checkout has the
limit from synthesis on and buffers the ports in the flow's own hook after
global routing (``post_global_route.tcl``), so its figures will differ from
this run's. The routed database's threshold-voltage ECO stage
(``top-eco``) was not run on this run, for time; the final stage ran from
the routed database directly.

The flow's lines:

.. code-block:: text

   [INFO FLW-0935] partition feeds: 664 buffers on 83 nets that reach more than one partition
   [INFO FLW-0931] fanout trees: 1069 buffers on 68 nets of 48 loads or more
   [INFO FLW-0941] partition clock pins: mean 341.4 ps, spread 1.0 ps, plus 259.2 ps inside; top target 600.7 ps
   [INFO FLW-0942] clock_tap_strip1: 926 clock pins, mean 601.3 ps against 600.7 ps, spread 34.8 ps, 28 delay buffers
   [INFO FLW-0942] clock_gate_tap0: 1160 clock pins, mean 605.7 ps against 600.7 ps, spread 17.1 ps, 22 delay buffers
   [INFO FLW-0940] after global routing, the flow's repair: 18 slew and 0 capacitance violations, setup -84.2 ps, hold -0.6 ps
   [INFO FLW-0940] after global routing, a second design repair at wider margins: 19 slew and 0 capacitance violations, setup -84.2 ps, hold -19.0 ps
   [INFO FLW-0944] size-up: u_distribute/u_keygen/u_sha_core/_16401_ OR3x1_ASAP7_75t_L to OR3x2_ASAP7_75t_L, 19 to 1 pins over a limit
   [INFO FLW-0943] trunk guides: 5 runs, 269.6 um, moved up to M6 and M7
   [INFO FLW-0946] resumed: 67 slew and 0 capacitance violations with the design's limit, setup -83.5 ps, hold -1.9 ps
   [INFO FLW-0946] resumed: 64 slew and 0 capacitance violations after the design repair, setup -12.6 ps, hold -1.9 ps
   [INFO FLW-0947] port ends: 61 output ports got a buffer at the port
   [INFO FLW-0940] after global routing, port ends and a design repair: 1 slew and 0 capacitance violations, setup -12.6 ps, hold -1.9 ps

The size-up's OR3x1 has two of its three inputs tied high, so its output is
constant and the design repair leaves it alone; synthesis kept that constant
logic in the key derivation core, across the module boundary of its SHA-256
core, and it is listed as a weakness in the README. The delay chains hold 227
buffers (174 in run 19): the target rose from 557.1 ps to 600.7 ps with the
trunk's estimate, and an SLVT buffer adds less delay than an LVT one.

Global routing had no overflow (13.27% of the tracks used before the
resumed repairs).
Detailed routing went from 18,434 violations to 4,098, 3,392 and on to 24,
13, 13 and 0 in 52 minutes at 9.0 GB. The top holds 44,835 logic cells
(47,483 in run 19), 5,599.2 um2 without fill, decap and taps (5,736.4 um2),
with fewer hold buffers now that the flow no longer holds 88 ps at the
partitions' clock pins.

``signoff run signoff/pae_top.toml -j 14 --record`` on this database, after
the partition's sign-off of run 18 had ended, with the command's own lines,
shortened:

.. code-block:: text

   FAIL  electrical   7 of 14 items passed, 200 s
           fail pending/capacitance/*: nothing fails under the pending row pae_top:electrical:capacitance/*: remove the row
           fail slew/func/SS: 11 pins over; worst scan_out[5] 0.5298 ns (at most 0.32), wire25858/A 0.5101 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; worst wire25858/A 0.5056 ns (at most 0.32), wire25857/A 0.5027 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst wire25858/A 0.5055 ns (at most 0.32), wire25857/A 0.5026 ns (at most 0.32)
           (and the same in shift mode)
   OPEN  slack        28 of 30 items passed, 201 s
           fail hold/func/FF: -0.031546 ns (at least 0), p4_txo_ready to u_port4/txo_ready; 8 of 11035 endpoints miss, by 0.1936 ns in all
           fail hold/shift/FF: -0.031546 ns (at least 0), p4_txo_ready to u_port4/txo_ready; 8 of 11034 endpoints miss, by 0.1936 ns in all
   OPEN  ir           1 of 2 items passed, 1923 s
           fail drop/VDD: 2.3511 % (at most 2), 16.5 mV at u_port5 (295.104, 94.953)
   PASS  lock, placement, size, structure, design, grid, equiv, parasitics, corners,
         crossings, macros, coverage, rtl, bench, routing, gatesim, power, clocks,
         exceptions, constrained, sdc, lvs, mutants
   PASS  drc          3 of 3 items passed, 5266 s
           note: the deck ran on 593 of the die's 2964 windows; --seed draws others
           note: 467719 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL pae_top (not signed off): 26 passed; failed: electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The electrical check failed, rather than stood open under its pending rows,
because the row for run 19's capacitance miss found nothing to hold; the row
was removed after this run. With ``--record`` the run wrote the top's
figures into ``runs/signoff.csv``, the power of the whole design this time
(411.0 mW), since the partition's sign-off had ended first.

The worst setup slack is +38.4 ps at SS in func (``sta.tsv``; +25.4 ps in
run 19), and hold +32.4 ps at SS. The capacitance miss of run 19 is gone,
and its pending row was removed. The slew misses are 11 pins at SS (33 in
run 19), on long nets between repair buffers and on three scan output ports
that the new limit on every pin now reaches. Hold misses at FF by 31.5 ps
on 8 of the partitions' flow-control inputs (40.3 ps on 12 in run 19): the
stream inputs' delay counts from the register nearest the mean arrival of
the top's clock (``u_distribute/u_keygen/inner_mid[161]`` at 363.9 ps at
FF), ``u_port4``'s clock pin is at 303.6 ps, the view asks 99.6 ps of hold,
and the path from the port holds one ``BUFx4``.

Sign-off's clock at SS, from its extraction (``clock_trunk_root`` to
``clock_trunk_west`` is the run north):

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - run north, wire
     - 72.2 ps (M5)
     - 55.5 ps (M7)
   * - partitions' clock pins
     - 376.5 to 394.0 ps
     - 360.6 to 375.0 ps
   * - the flow's estimate of the pins
     - 297.9 ps
     - 341.4 ps

Over the hierarchy (``make check-flat-timing`` on runs 18 and 20):

.. code-block:: text

   flat_timing: func SS: worst setup slack 38.4 ps, met
   flat_timing: func SS: worst hold slack 13.8 ps, met
   flat_timing: func SS: pae_top  core_clk arrival 620.7 to 657.9 ps
   flat_timing: func SS: u_port4  core_clk arrival 580.3 to 648.5 ps
   flat_timing: func SS: core_clk insertion delay 657.9 ps at u_distribute/u_keygen/u_sha_core/window[0][31]$_DFF_P_/CLK over 88936 registers, at most 595, MISSED
   flat_timing: func SS: core_clk skew 92.2 ps, earliest at u_port3/g_core[1].u_core/window[13][6]$_DFF_P_/CLK, at most 100, met
   flat_timing: func FF: worst setup slack 286.0 ps, met
   flat_timing: func FF: worst hold slack -16.6 ps, MISSED
   flat_timing: func FF: pae_top  core_clk arrival 393.1 to 440.2 ps
   flat_timing: func FF: u_port4  core_clk arrival 436.5 to 492.9 ps
   flat_timing: func FF: core_clk skew 99.8 ps, earliest at u_scheduler/armed_sec[24]$_DFFE_PP_/CLK, at most 100, met
   flat_timing: shift SS: worst setup slack 513.3 ps, met
   flat_timing: shift FF: worst hold slack -16.6 ps, MISSED

The setup miss over the hierarchy of run 19 (-181.1 ps on ``cfg_data[60]``)
is gone, and so is its skew miss at FF (159.9 ps): the top's SLVT delay
chains now scale from SS to FF as the trunk and the partitions' trees do.
The insertion delay still misses, by 62.9 ps, and now at the top's own
registers, which the tree balanced to the partitions' registers as estimated;
the hold miss at FF is the top's own, on the same inputs, read inside the
partitions. ``make check-ir-maps`` read the same drops as for run 19 (the
grid did not change): VDD over 3% at 1.25 times peak load under seven
partitions, worst 3.367% under ``u_port5``. ``make scan-sim-top`` on this
netlist failed to link on its first run (Verilator's hierarchical build,
undefined ``Vpae_port`` symbols, as once before) and passed when run again:
67 chains, 89,748 flip-flops.

The ECO stage was tried afterwards on this routed database, in its analysis
session only, so the database and the sign-off above are unchanged. It read
11 slew pins and worst hold -29.56 ps (its two corners in one session,
against sign-off's -31.5 ps), found that for none of the eight drivers of the
slew pins, all ``BUFx16f`` or ``BUFx24`` repeaters, the SLVT twin lowered
the count or the net's worst slew by 1%, and chose 8 hold buffers on the failing inputs for their LVT
twin, which took its worst hold to -28.00 ps: the stage cannot close these
misses by threshold voltage alone.
