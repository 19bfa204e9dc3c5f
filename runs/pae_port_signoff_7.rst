pae_port with leaves of 40 registers within 40 um (run 28)
==========================================================

Run 28 is the partition of run 26 with the clock tree built again: the
tree's leaves hold up to 40 registers within 40 um (``CTS_CLUSTER_DIAMETER``
40, from 80), the choice of the leaf probe on run 26's placed database
(``runs/pae_port_clock_1.rst``: 45.6 ps of clock slew at most at SS against
74.4 ps at 80 um). No input of the stages before the tree changed since
run 26 (commit c0f2e5e), so the run starts from run 26's placed database
and takes the tree, global and detailed routing, the routed stages and the
views again at commit 979cdd7 on 8 threads. The views are written one
corner a session, and each input's setup and hold constraint is then taken
again from the derated timer (``flow/tcl/port_views.tcl``).

.. code-block:: text

   [INFO RSZ-0046] Found 1124 endpoints with hold violations.      (clock tree; run 26: 1231)
   [INFO RSZ-0032] Inserted 3297 hold buffers.                      (clock tree; run 26: 3265)
   [INFO RSZ-0032] Inserted 228 hold buffers.                       (global routing; run 26: 252)
   [INFO FLW-0920] hold ECO: 6 endpoints below 5 ps, worst hold 2.65 ps, worst setup 40.62 ps
   [INFO FLW-0924] hold ECO: 6 clock buffers swapped, 0 endpoints below 0, worst hold 3.11 ps, worst setup 40.62 ps
   [INFO FLW-0964] ECO: 1 cells swapped, 0 hold endpoints below 0, 0 slew and 0 capacitance violations, worst setup 40.62 ps, worst hold 4.01 ps
   port views: 1444 input constraints raised to the derated timing   (each of slow, typ, fast)

The tree took 1.8 minutes and global routing 6.2. Detailed routing fell
from 19,978 violations to 1,998, 1,180, 20, 2 and 2, and reached 0 in its
seventh iteration, in 49.3 minutes at 25.9 GB.

Sign-off
--------

``signoff run signoff/pae_port.toml -j 6 --record`` (40 minutes beside the
top's flow) passed every check. Its first run failed only the clocks
check, on the pending row of run 26's clock slew, under which nothing
failed any more; the row was taken out and the run repeated:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 405 s
   PASS  slack        36 of 36 items passed, 406 s
   PASS  clocks       10 of 10 items passed, 925 s
   PASS  drc          3 of 3 items passed, 2262 s
   PASS  ir           2 of 2 items passed, 2308 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS pae_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 28
   * - setup at SS (sign-off)
     - +44.4 ps
     - +40.6 ps
   * - hold at FF (sign-off)
     - +5.0 ps
     - +3.1 ps
   * - clock slew at TT (sign-off, limit 60 ps)
     - 68.4 ps, 39 pins over
     - no pin over
   * - clock arrival at the registers, SS (sign-off)
     - 224 to 272 ps
     - 214.8 to 270.9 ps (56.1 ps of spread)
   * - clock arrival at the registers, FF (sign-off)
     -
     - 132.9 to 175.3 ps
   * - cell area (um2)
     - 9,776.1
     - 9,778.2
   * - clock buffers (picture legend)
     - 570
     - 572
   * - power (mW)
     - 47.3
     - 47.4
   * - die area (um2, goal at most 30,310)
     - 30,308.7
     - 30,308.7

The hold margin at FF is 3.1 ps on top of the 8 ps of hold uncertainty in
the SDC, below the 5 ps that the routed stages repair to: the hold stage
stopped at 3.11 ps on ``u_dispatch/held_status[1]`` from ``scan_in[5]``,
whose launching clock is the port and not a buffer it could swap, and
sign-off read 3.1 ps there. The shorter leaves did not shorten the tree:
the latest register is still 270.9 ps from the pin at SS against the
partition's 220 ps budget, and the spread is 56.1 ps against 40 ps.

Mutation testing leaves two survivors that the record lists (93.3% of all
mutants and 95.0% of the control mutants killed): ``out_valid`` of
``u_dispatch.u_rx_descriptors`` stuck at 1 in ``out_valid & out_ready``
(``rtl/pae_queue.sv``, line 28), and ``desc_used == 3'd0`` stuck at 1 in
the idle term of ``u_txi_parser`` (``rtl/pae_parser.sv``, line 769), the
same two as before; ``tb/README.rst`` gives for each why no run of the
bench can tell it from the design.

The pictures ``pae_port_28_cells.png`` and ``pae_port_28_clock.png`` are
drawn from this run's final database by
``make -f flow/flow.mk port-pictures PORT_PICTURE_RUN=28``.
