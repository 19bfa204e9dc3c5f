pae_top on the mended RTL, and txo_ready's window in the partition (runs 36 and 37)
===================================================================================

Run 36 is the top built whole by ``make -f flow/flow.mk top-final`` on run
35's views, 8 threads, with the hold feedback list of
``flow/pae_top/hold_feedback.txt`` (32 endpoints, written from a routed
top). Its
RTL and the partition's are the mended RTL of run 35 (specification, RTL
freeze). Run 37 is run 35's routed partition with one more
threshold-voltage stage, its views written again, and run 36's routed top
finished again on them.

Run 36
------

Global routing took 21 minutes. Its hold feedback and hold buffers cost
setup, which the routed stage won back:

.. code-block:: text

   [INFO FLW-0984] hold feedback: 32 buffers before the endpoints of flow/pae_top/hold_feedback.txt
   [INFO FLW-0981] hold buffers: round 0, 24 endpoints below 10.0 ps, worst hold now 10.0 ps, setup -64.5 ps
   [INFO DRT-0199]   Number of violations = 13828.      (first iteration, then 2298, 1795, 37, 12, 11, 11, 0)
   [INFO FLW-0964] ECO: 6 cells swapped, 5 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup -17.72 ps, worst hold -2.89 ps

Detailed routing reached no violation in 19 minutes 57 seconds at a peak of
10.4 GB. ``signoff run signoff/pae_top.toml --only timing,crossings``
passed the crossing, parasitics, corner, clock and constraint checks, the
crossing check on the key phase status declaration included, and failed
slack at one input of every partition:

.. code-block:: text

   setup/func/SS  -0.016182 ns, p4_txo_ready to u_port4/txo_ready; 6 of 11000 endpoints miss, by 0.06803 ns in all
   hold/func/FF   -0.00124 ns, p6_txo_ready to u_port6/txo_ready; 4 of 11055 endpoints miss, by 0.003335 ns in all

Setup missed at ``txo_ready`` of the four west partitions (ports 0, 1, 4
and 5), whose pins carry the hold feedback's delay cell, and hold at the
east ones (ports 2 and 6). In run 35 the partition had 66.3 ps of setup at
that input (to the formatter's ``skid`` registers) and 21.8 ps of hold at
FF (to ``frame_sent``) against the stream budget of its SDC. The top
delivers ``txo_ready`` about 82 ps later at SS and 23 ps earlier at FF than
that budget: the pin is driven from the top's own port, and the top's mean
clock arrival is about 66 ps later than the partitions'. The window that
the top needs is 105 ps wider than the partition's budget, so no delay at
the top fits it.

Run 37
------

The partition's stage ``5_ready`` (``flow/flow.mk``) runs the routed
threshold-voltage ECO (``flow/tcl/drv_eco.tcl``) once more with
``flow/pae_port/ready_eco.sdc``, which sources the functional SDC and sets
``txo_ready`` to the window the top delivers (``-max 600``, ``-min -28``):

.. code-block:: text

   [INFO FLW-0960] ECO: before, 0 slew and 0 capacitance violations, worst setup -33.59 ps, worst hold -5.38 ps
   [INFO FLW-0964] ECO: 32 cells swapped, 1 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 10.88 ps, worst hold -2.11 ps

It swapped 31 cells from LVT to SLVT on the paths to the ``skid``
registers and the AND4 into ``frame_sent`` from SLVT to LVT. The LEF is
unchanged. The views written again give ``txo_ready`` a setup constraint
of 280.4 ps at SS (327.5 ps before) and a hold constraint of 101.0 ps at FF
(104.2 ps before). ``make -f flow/flow.mk top-redo-final`` then wrote run
36's routed top again with the new views and the partition's new GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 36 (run 35's views)
     - run 37
   * - top, setup at SS (sign-off)
     - -16.2 ps, 6 endpoints, ``p4_txo_ready``
     - +13.7 ps, ``p4_txo_ready``
   * - top, hold at FF (sign-off)
     - -1.24 ps, 4 endpoints, ``p6_txo_ready``
     - +2.0 ps, ``p6_txo_ready``
   * - partition, setup at SS (sign-off)
     - +10.9 ps
     - +10.9 ps
   * - partition, hold at FF (sign-off)
     - +5.8 ps
     - +5.8 ps
   * - partition SLVT share (``make check-slvt``)
     - not measured on run 35
     - 10.13% (7,441 of 73,471)

Sign-off
--------

Both levels were signed off on the files of commit 70eef2a, on 8 threads
each, one after the other. ``signoff run signoff/pae_port.toml --record``
took 61 minutes and ``signoff run signoff/pae_top.toml --record`` 81
minutes, of which the top's DRC check ended last, 76 minutes in. The
partition's report holds 28 passed checks and the top's 29:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 130 s                     (pae_top)
   PASS  crossings    11 of 11 items passed, 102 s                     (pae_top)
   PASS  ir           2 of 2 items passed, 1979 s                      (pae_top: VDD 1.43%, VSS 1.62%)
   PASS  drc          3 of 3 items passed, 4555 s                      (pae_top)
   SIGNOFF PASS pae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's crossing check passes on the declaration of the key phase status
pair as the mended RTL has it (``signoff/pae_top.toml``, key phase status).
Its bench, coverage and mutant checks ran on the same files: lines and
branches 100%, 30 of 30 mutants and 20 of 20 in control logic. The
partition's mutant check caught 28 of 30. Its transmit grant survivor
(line 264) is caught by a sequence that the ``latency`` run gained after
these runs (``tb/README.rst``).

On the same databases ``make scan-sim-port`` and ``make scan-sim-top``
flushed 8 and 67 chains, ``make bist-netlist`` passed every SRAM from both
starts (``runs/bist_netlist_37.txt``), and the flat timing over both levels
is in ``runs/flat_timing_4.rst``: setup and hold are met there, and the
core clock's insertion delay and skew are missed.

``make handoff`` then wrote the hand-off views of run 37 into
``build/handoff``, and each of its twelve standalone SDCs passed the
hand-off's own check against its netlist and extraction. ``make
reset-sim`` on the same RTL knew all 98 control outputs.
