Flat timing of runs 21 and 25: the reset, scan_in[65] and the partition views
=============================================================================

``make check-flat-timing`` times the top of run 25 with the partition of run
21 flat, from sign-off's netlists and SPEF of both levels and the top's SDC of
each mode. It missed setup at SS on the partitions' reset and hold at FF on a
scan input of the top, where sign-off of the top, which times each partition
by its timing view, passed both. Each miss was compared path by path with a
session of the top on the views of run 21 as sign-off times it (the layout,
the SPEF read again after the SDC), and with a session of the partition as
``flow/tcl/port_views.tcl`` writes its views (the routed database,
``6_final.spef``, no driving cells). Every session ran on 2 threads.

Setup at SS into the clock gates
--------------------------------

The flat path and the path on the view, from the same launch:

.. code-block:: text

   flat
    616.2 ^ u_distribute/port_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1114.4 v u_port7/hold8736/A (BUFx2_ASAP7_75t_L)
   1496.0 ^ u_port7/u_dispatch/g_mid[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
   1565.3 ^ u_port7/u_dispatch/g_mid[1].u_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
     21.4   clock reconvergence pessimism
    -61.9   library setup time
     -6.2   slack (VIOLATED)

   top on the view
   1114.3 v u_port7/core_rst_n (pae_port)
   1473.2 ^ u_port7/core_clk (pae_port)
     21.4   clock reconvergence pessimism
   -324.8   library setup time
     20.5   slack (MET)

The top's side is the same in both, and so are the clock reconvergence
credit and the arrival at the partition pin. The difference is the view's
constraint of 324.8 ps for a falling ``core_rst_n``. In the partition's own
session the same path takes 377.6 ps of data from the pin to ``ENA`` and
91.8 ps of clock from the pin to the gate, which with 61.9 ps of setup gives
347.7 ps. ``write_timing_model`` reports 359.57 ps of data and a required time
34.72 ps after the edge for this check, which are the nominal delays:

.. code-block:: text

   make_timing_model: v -> u_dispatch/g_mid\[1\].u_gate/u_icg/ENA clock core_clk ^ check max 324.848

The model is timed without the SDC's derates. A session that raised the late
cell derate to 1.50 before ``write_timing_model`` wrote the same constraints
to the last digit. Every input check of the views therefore lacks 5% of the
partition's internal data path and clock latency, 23 ps on this pin, and the
ideal transition of the view's inputs 4 ps more.

Against its budget the pin has room inside the partition (+154.9 ps in the
partition's sign-off at 400 ps of input delay), and the top uses it up. The
spine registers, ``port_rst_n`` and the configuration bus, stand at x = 37 to
71 um, beside the west strip, where the placer puts a register whose output
net reaches all eight partitions, since the net's box does not change while
the register stays inside it. From ``port_rst_n`` at (70.7, 193.7) um the
reset crosses 534 um of buffered spine to the configuration pins of
``u_port3`` and ``u_port7`` at x = 604.0 um, 397.6 ps from its driver to the
partition's feed buffer. Launched 46.8 ps after the late clock of the
partition's reference register (616.2 ps against 569.4 ps for
``u_port7/u_txo_emit/skid[2][84]``), it arrives 545.0 ps after that clock,
against the 400 ps budgeted.

Hold at FF on scan_in[65]
-------------------------

The flat path and sign-off's path have the same data and capture, to
0.1 ps, and differ only in the reference pin of the input delay:

.. code-block:: text

   sign-off of the top
    386.6 ^ u_distribute/beat_index[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0   input external delay
     13.8   slack (MET)

   flat
    369.4 ^ u_port3/u_rxo_emit/skid[1][133]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.0   input external delay
     -3.4   slack (VIOLATED)

The top's SDC picks the register nearest the mean clock arrival of the
registers that the session holds. Sign-off of the top holds only the top's
own registers, since each partition is its view, and the flat session held all
88,936, most of them in the partitions. The two means are 412.2 and 397.6 ps
at FF and 576.6 and 536.5 ps at SS, so the flat script counted every port
budget of the block from a clock up to 40 ps earlier than sign-off does:
hold on the top's inputs 17.1 ps worse at FF and 40.7 ps at SS, and setup
39.5 ps better at SS.

The block's budgets are the specification's, counted by sign-off from the
top's registers, so ``scripts/flat_timing.tcl`` now cuts the partitions'
clock inputs while the SDC picks its reference pins and restores them before
timing. It prints both means, and it writes the worst slack of each class of
partition pins to ``boundary.rpt`` in its work folder.

The other boundary classes
--------------------------

Flat slack of each class of partition pins, worst over the eight copies,
against the top on the views of run 21 as written and on the same views with
their input constraints taken from the derated timer (see below). Setup at
SS and hold at FF, in the functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - pins
     - check
     - flat
     - views as written
     - derated views
   * - ``cfg_*``
     - setup
     - 105.6 (``cfg_cmd``)
     - 132.1
     - 109.8
   * - ``cfg_valid``
     - setup
     - 342.8
     - 384.8
     - 365.6
   * - ``core_rst_n``
     - setup
     - -6.2
     - 20.5
     - -2.3
   * - ``txo_ready``
     - setup
     - -26.9
     - 10.5
     - -20.7
   * - ``rxo_ready``
     - setup
     - 21.1
     - 56.4
     - 26.7
   * - stream data inputs
     - setup
     - 212.3 (``txi_data``)
     - 240.3
     - 216.6
   * - stream outputs
     - setup
     - 417.2 (``rxo_valid``)
     - 403.9
     - 403.9
   * - ``sts_*``
     - setup
     - 140.3 (``sts_tx_old``)
     - 134.0
     - 134.0
   * - stream inputs
     - hold
     - 34.4 (``txi_data``)
     - 47.9
     - 33.1
   * - ``cfg_*``, ``core_rst_n``
     - hold
     - 68.2 (``cfg_valid``)
     - 77.0
     - 65.5
   * - ``sts_*`` but ``sts_tx_old``
     - hold
     - 37.8 (``sts_rdata``)
     - 51.6
     - 51.6
   * - ``sts_tx_old``
     - hold
     - 71.1
     - 208.8
     - 208.8
   * - stream outputs
     - hold
     - 41.9 (``rxo_empty``)
     - 58.0
     - 58.0

Every partition input shows the same gap as ``core_rst_n``: the views read
setup 19 to 42 ps better than the flat timing at SS and hold 7 to 14 ps at
FF. With the
derated constraints the gap on inputs falls to 2 to 6 ps of setup (the ideal
input transition) and 1 to 3 ps of hold the other way (7 ps on the
partitions' ``scan_in``), except setup on ``cfg_valid`` (23 ps), which was not
traced further. The outputs have one clock-to-output
table in the view, from the slowest path, so the top reads their hold 12 to
23 ps better than the flat timing at FF, and 137.7 ps on ``sts_tx_old``, the
OR of two registers of different depth. No output misses. The top's own
ports into its registers (``ptp_time_*``, ``ahb_*``, ``scan_in[64]`` to
``scan_in[66]``) have the same paths flat and in sign-off and now the same
reference, and read the same slack.

With the reference of sign-off, ``txo_ready`` of ``u_port3`` misses setup at
SS by 26.9 ps. Its path from ``p3_txo_ready`` to the partition pin takes
117.2 ps at SS (an ``HB4xp67`` hold cell of 77.3 ps and a ``BUFx2``), where the
budget derivation had 30 ps, and the flow-control input steers the skid
buffer of ``u_txo_emit`` through 443.4 ps of logic in the partition. The
data reach the pin 632.3 ps after the late clock of ``u_port3``'s reference
register (470 ps of block budget, 117.2 ps of path and 45.1 ps of later clock
at the top's reference register), against 500 ps budgeted, and the
partition's sign-off has +134.1 ps on this pin. Sign-off of the top read
+10.5 ps there because the view's constraint is 227.0 ps where the derated
timer gives 258.3 ps.

Fixes
-----

- ``scripts/flat_timing.tcl``: the block's port budgets count from the top's
  registers, as in sign-off (committed).
- The spine registers go to the centre of the partitions' configuration
  pins, (328.9, 191.4) um, after global placement and before the scan chains
  are stitched. The farthest pin is then 275 um away, about 205 ps of
  buffered spine at SS instead of 397.6, which gives ``core_rst_n`` and the
  configuration pins of ``u_port3`` and ``u_port7`` about 190 ps, and
  ``u_port0`` and ``u_port4`` lose as much from +392 ps. Not yet built.
- The views take their input constraints from the derated timer after
  ``write_timing_model``: for each input and edge, the period less the pin's
  worst setup slack and its arrival, and the arrival less its worst hold
  slack, with the clock uncertainty taken off and paths to the outputs left
  out. On run 21 this raised 1,444 of the views' 1,452 input constraints
  (``core_rst_n`` falling from 324.8 to 347.7 ps, ``txo_ready`` from 227.0 to
  258.3 ps), and the top then read the partition inputs within 6 ps of the
  flat timing, as in the table. Not yet part of the flow.
- The stream inputs get the input delay that the top delivers (specification,
  Partition port budgets), so that the partition's repair works on the
  flow-control logic. Not yet built.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - ``make check-flat-timing``
     - before
     - after
   * - reference of the block's budgets at SS, FF
     - 536.5, 397.6 ps (every register)
     - 576.6, 412.2 ps (the top's, as sign-off)
   * - setup, ``func``, SS
     - -6.2 ps (``u_port7/core_rst_n``)
     - -26.9 ps (``u_port3/txo_ready``); ``core_rst_n`` -6.2 ps
   * - hold, ``func``, SS
     - +1.7 ps (``scan_in[65]``)
     - +16.4 ps
   * - hold, ``func`` and ``shift``, FF
     - -3.4 ps (``scan_in[65]``)
     - +1.1 ps (the top's own, as in sign-off); ``scan_in[65]`` +13.8 ps
   * - skew and insertion delay at SS
     - 101.9 and 649.5 ps, missed
     - unchanged
   * - verdict
     - FAIL at SS, FAIL at FF
     - FAIL at SS, PASS at FF

``make check-flat-timing-fails`` still ends in the insertion delay missed on
its loaded clock net. The fixes other than the script's were not run through
the flow, and the derated views were timed in a session of the top, not by
sign-off. The typical corner was not run.
