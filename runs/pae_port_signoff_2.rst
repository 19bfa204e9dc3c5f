pae_port, sign-off of the frozen RTL
====================================

``signoff run signoff/pae_port.toml -j 8 --record`` on the routed database of
run 12, the first of the frozen RTL. The run finished every check in 64
minutes and ends in ``SIGNOFF FAIL``: routing and rtl fail, and the VSS drop
is open. Its figures are in ``runs/signoff.csv``. The lines below are the
command's own.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  crossings    2 of 2 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 1311 s
   PASS  constrained  19 of 19 items passed, 1312 s
   PASS  clocks       10 of 10 items passed, 1312 s
   PASS  sdc          20 of 20 items passed, 1313 s
   PASS  bench        13 of 13 items passed, 1989 s
   PASS  macros       15 of 15 items passed, 2006 s
   PASS  coverage     3 of 3 items passed, 2204 s
   PASS  power        3 of 3 items passed, 2531 s
   OPEN  ir           1 of 2 items passed, 2732 s
           fail drop/VSS: 0.46943 % (at most 0.4), 3.29 mV at clkbuf_5_20_0_core_clk_regs (30.942, 157.68)
   PASS  gatesim      20 of 20 items passed, 3154 s
   PASS  drc          3 of 3 items passed, 3349 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   FAIL  routing      5 of 6 items passed, 3376 s
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: inst:u_cfg/u_mid_outer/u_ram and mid_inner_rdata[0] at 140.648 47.928 um, ...
   PASS  mutants      2 of 2 items passed, 3524 s
   FAIL  rtl          4 of 6 items passed, 3817 s
           fail registers: 2040 of 10751 registers' next states differ from the RTL: u_txi_parser.info_q_csum_off[0][1], ...
           fail macros: 93 of 817 macro inputs differ from the RTL: u_sa_check.u_sa_table.u_ram/addr_in[0], ...
   SIGNOFF FAIL pae_port (not signed off): 24 passed; failed: rtl, routing; open: ir

Against the first sign-off (run 10), the scan input hold miss, the slew miss
and the unbuffered scan ports are gone, since the stitcher now buffers the
scan ports, and the three rows for them were taken out of ``signoff/pending``
before this run. Setup is met in both modes at every corner, with the least
slack at SS in ``func`` (+56.8 ps). Hold is +8.9 ps at SS and +1.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - setup slack, SS, func
     - +82.5 ps
     - +56.8 ps
   * - hold slack, worst corner
     - -16.3 ps (SS, 3 endpoints)
     - +1.3 ps (FF)
   * - drop at peak load, VDD and VSS
     - 0.654% and 0.591%
     - within 0.4% and 0.469%
   * - power at peak load
     - 
     - 50.65 mW
   * - register clock arrival after the pin, SS
     - 
     - 224 to 272 ps (median 243 ps)

The denser straps over the SRAMs moved the worst drop away from them. VSS now
peaks at a clock buffer in the partition's north-west, which the next grid
change has to address in the standard-cell area.

The three routing violations are the router's own three, at the ``rdata[0]``
pins of the SRAMs that are stacked directly on another (record of run 12).
The kit's SRAM GDS is empty, so the layout deck, which passes, does not see
them.

The rtl check compares the final netlist with the RTL register by register.
ABC gives counterexamples for 41 registers, the checksum offsets of the
transmit parser's information queue (``u_txi_parser.info_q_csum_off``, bits
1 to 5 of all eight entries) and ``u_txo_emit.csum_word[0]``, and leaves
1,999 registers and 93 SRAM inputs unproved. 42 RTL registers have no
partner in the netlist (among them ``desc_q_ptp_off[*][1]`` of both
parsers), which points at registers that synthesis merged. The final netlist
is proved equal to the synthesized one (equiv), and the gate-level bench
passes on it, so the difference lies between the RTL and synthesis or in the
matching. The cause is not found yet, and both items stand in
``signoff/pending``.

Mutants pass, with three survivors noted by the check (a queue's
``out_valid``, bit 14 of ``u_cfg.tx_tagged`` and a term of the transmit
parser's idle condition), which want sharper tests.

The IR map of the partition and the flat timing over the hierarchy were not
made, since they read the top's sign-off outputs as well.
