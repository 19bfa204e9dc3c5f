pae_port, hold repaired on the routed database and signed off
===============================================================

Run 18 of the table. It is run 16's routed database (after its scan port
step) with the hold repair stage of ``flow/tcl/hold_eco.tcl`` applied, then
the final stage, on 8 threads. Run 16's sign-off missed hold at FF by 1.3 ps
on three scan inputs of ``u_assembler.previous_beat``, all launched from
flip-flops of one leaf of the clock tree.

The stage extracts the routed database with the final report's rules and
reads the extraction at both corners. Its slack equals sign-off's run 16
figure to the hundredth of a picosecond. It then gives the clock buffer that
drives each failing path's launching flip-flop its LVT twin in place of SLVT;
the twins have the same layout but for the threshold layers, so no cell moves
and no wire changes. The stage's own lines:

.. code-block:: text

   [INFO FLW-0920] hold ECO: 4 endpoints below 2 ps, worst hold -1.33 ps, worst setup 48.89 ps
   [INFO FLW-0921] hold ECO:     -1.33 ps  u_assembler/previous_beat[34]$_DFF_P_/SI from u_msg_buffer/asm_rd_data[34]$_DFF_P_/QN
   [INFO FLW-0921] hold ECO:     -0.88 ps  u_assembler/previous_beat[32]$_DFF_P_/SI from u_msg_buffer/asm_rd_data[16]$_DFF_P_/QN
   [INFO FLW-0921] hold ECO:     -0.11 ps  u_assembler/previous_beat[98]$_DFF_P_/SI from u_msg_buffer/asm_rd_data[8]$_DFF_P_/QN
   [INFO FLW-0921] hold ECO:      0.88 ps  u_assembler/previous_beat[24]$_DFF_P_/SI from u_msg_buffer/asm_rd_data[82]$_DFF_P_/QN
   [INFO FLW-0923] hold ECO: clkbuf_leaf_235_core_clk_regs BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L, worst hold 0.37 ps, worst setup 48.89 ps
   [INFO FLW-0924] hold ECO: 1 clock buffers swapped, 0 endpoints below 0, worst hold 0.37 ps, worst setup 48.89 ps

The stage's margin is 2 ps, and the one leaf buffer that launches all four
paths was the only candidate, so the worst hold is +0.37 ps and not the
margin. That is thin: flat timing over both levels has read hold inside a
block a few picoseconds worse than the block alone.

Two other ways were tried on the way and dropped, both on copies:

- Delay buffers ahead of the 281 endpoints below 10 ps (286 BUFx2), then
  the nets whose pins changed routed again. The detailed router, started on
  the routed database in a session of its own, took every routed net as one
  to route (856,000 violations in its first pass, 30 GB); with the guides of
  all other nets removed it did the same. It was stopped both times.
- The database written after the extraction streamed to GDS with nine M2
  paths joined by the GDS writer ("Joining path ... short-edged begin or end
  segments"), and sign-off's lvs check failed gds/wires on those nine. The
  extraction reorders the wires, so the stage now chooses the swaps in one
  session and applies them to the database as routed in a second.

``signoff run signoff/pae_port.toml -j 7 --record`` ran every check in 71
minutes, with the pending row of run 16's hold miss removed before it. The
lines below are the command's own.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  crossings    2 of 2 items passed, 261 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 331 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  corners      11 of 11 items passed, 335 s
   PASS  grid         7 of 7 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 1308 s
   PASS  bench        13 of 13 items passed, 1844 s
   PASS  exceptions   3 of 3 items passed, 1869 s
   PASS  clocks       10 of 10 items passed, 1870 s
   PASS  constrained  19 of 19 items passed, 1870 s
   PASS  sdc          20 of 20 items passed, 1872 s
   PASS  macros       15 of 15 items passed, 2739 s
   PASS  routing      6 of 6 items passed, 3606 s
   PASS  gatesim      20 of 20 items passed, 3838 s
   PASS  power        3 of 3 items passed, 3876 s
   PASS  drc          3 of 3 items passed, 3986 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4112 s
   PASS  mutants      2 of 2 items passed, 4160 s
   PASS  rtl          7 of 7 items passed, 4262 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pae_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - setup slack, SS, func
     - +48.9 ps
     - +48.9 ps
   * - hold slack, FF
     - -1.3 ps (3 endpoints)
     - +0.37 ps
   * - power at peak load
     - 50.55 mW
     - 50.55 mW
   * - cells, utilization (``make check-utilization``)
     - 75,743, 51.10%
     - 75,743, 51.10%
   * - SLVT share (``make check-slvt``)
     - 10.63%
     - 10.63% (8,049 cells)

The DRC run samples 65 of the partition's 324 windows, as before. The
partition's views for the top were written again from this database, one
corner a session (``make -f flow/flow.mk port-views``), and the top's
sign-off of run 19 read them.
