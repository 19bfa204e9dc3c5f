pae_port on the mended RTL (run 35)
===================================

Run 35 is the partition built whole by ``make -f flow/flow.mk port-final``
from an empty build folder, on 8 threads, at commit 2d636a6 (RTL
and flow as at the commit of this record). Its RTL holds the mends since run 28: each hash
core has a result slot per stream and each stream a parking register in
the dispatcher, and the parsers' ready, the formatters' valid and the
configuration block's read result are gated with the reset input
(specification, RTL freeze). The dispatcher grew by about 430 flip-flops,
and synthesis gave 9,028.2 um2 of cells where run 28's RTL gave 8,772.5.

The floorplan script sized the core from a square of the synthesized area,
which for the first synthesis of the mends (8,800.8 um2, without the
parking registers) came out one width step wider than run 28, 171.504 um.
That die is 30,384 um2, over the specification's 30,310, and it widens the
top's die to 743.796 um (281,556 um2 against 280,910). The script now steps
the width back until the die meets the limit, and the outline stays at run
28's 173.232 x 174.960 um. The first build of the mends was stopped for
this before its sign-off, and a second was stopped at detailed routing when
the parking registers were added; run 35 is the third.

.. code-block:: text

   floorplan: cells 9028.2 um2, core 171.072 x 172.800 um
   [INFO RSZ-0046] Found 1069 endpoints with hold violations.      (clock tree; run 28: 1124)
   [INFO RSZ-0032] Inserted 3268 hold buffers.                      (clock tree; run 28: 3297)
   [INFO RSZ-0032] Inserted 248 hold buffers.                       (global routing; run 28: 228)
   [INFO FLW-0920] hold ECO: 0 endpoints below 5 ps, worst hold 5.60 ps, worst setup 10.88 ps
   [INFO FLW-0964] ECO: 0 cells swapped, 0 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 10.88 ps, worst hold 5.79 ps
   utilization: pae_port 52.17% (standard cells with taps, without fill and decap, plus macros, over the core), 50% to 53%

Global placement took 5.5 minutes, the tree 2.4 and global routing 5.5.
Detailed routing fell from 20,654 violations to 2,204, 1,270, 42, 4 and 4,
and reached 0 in its seventh iteration, in 51.7 minutes at 26.0 GB. The
routed stage's setup slack is 10.9 ps at SS, against 40.6 ps in run 28: the
parking registers' 128-bit selects sit on the paths into the formatters'
ICV beats.

Sign-off
--------

``signoff run signoff/pae_port.toml --record -j 8`` (49 minutes, alone on
the machine but for the bench runs of the testbench's own changes) passed
every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 239 s
   PASS  clocks       10 of 10 items passed, 672 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  ir           2 of 2 items passed, 2860 s
   PASS  mutants      2 of 2 items passed, 2902 s
   SIGNOFF PASS pae_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check caught 28 of 30. Of the two survivors in the dispatcher,
the transmit grant (line 264) is caught on a mutated copy by a check that
the latency run gained after this sign-off; the receive parking
register's ``CLAIMED`` state (line 677) is never reached.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - run 35
   * - setup at SS (sign-off)
     - +40.6 ps
     - +10.9 ps (``u_dispatch/u_tx_order`` to ``u_txo_emit/term_sum[16]``)
   * - hold at FF (sign-off)
     - +3.1 ps
     - +5.8 ps
   * - cell area (um2, without taps)
     - 9,776.1
     - 10,100.1
   * - utilization, routed
     - 51.08%
     - 52.17%
   * - power (mW)
     - 47.4
     - 47.9
   * - static IR drop, VDD and VSS
     - 0.354%, 0.334%
     - 0.335%, 0.317%
   * - die area (um2, goal at most 30,310)
     - 30,308.7
     - 30,308.7
   * - scan chains flushed (``make scan-sim-port``)
     - 8
     - 8, 1,392 to 1,393 flip-flops

Not done on run 35: the top has not been built on its views, so neither the
top's sign-off, the flat timing over both levels, the BIST on the netlist
nor the hand-off covers it.
