Flat timing over the hierarchy, runs 28 and 33, and run 34's partition in run 33's top
=====================================================================================

``make check-flat-timing`` on the final netlists of run 28 (``pae_port``)
and run 33 (``pae_top``), with sign-off's extraction of each level, in the
functional and shift modes at SS and FF. The block's port budgets count
from the top's registers, as sign-off of the top does. The third column puts
the partition of run 34 (the designed tree, not signed off) in the top of
run 33, which was built on run 28's views: its netlist and its extraction
come from a sign-off run of the timing groups alone on run 34
(``signoff run signoff/pae_port.toml --only slack``, which failed on the
scan-input hold below), and the script was pointed at it with
``METRICS_PORT_SIGNOFF``.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 28 and 29
     - runs 28 and 33
     - runs 34 and 33
   * - setup, ``func``, SS
     - +28.1 ps (``u_port3/txo_ready``)
     - -0.9 ps (``p0_txo_ready`` into ``u_port0/u_txo_emit/skid[1][75]``)
     - -6.8 ps
   * - hold, ``func``, SS
     - +23.8 ps
     - +23.8 ps
     - +27.7 ps
   * - hold, ``func``, FF
     - -6.6 ps (``p1_txo_ready`` into ``u_port1``)
     - +2.0 ps
     - -1.8 ps (``p4_rxo_ready`` into ``u_port4``)
   * - insertion delay, SS (at most 595 ps)
     - 666.2 ps (``u_handshake/core_data1[12]``)
     - 667.8 ps (``u_handshake/core_data1[12]``)
     - 667.8 ps (the same register)
   * - skew, SS (at most 100 ps)
     - 121.3 ps
     - 119.7 ps
     - 120.8 ps
   * - insertion delay and skew, FF
     - 477.7 and 82.0 ps
     - 479.3 and 81.5 ps
     - 479.3 and 81.5 ps
   * - the partitions' registers, SS
     - 544.9 to 622.3 ps
     - 548.1 to 625.4 ps
     - 547.0 to 600.9 ps
   * - the top's registers, SS
     - 570.8 to 666.2 ps
     - 572.5 to 667.8 ps
     - 572.5 to 667.8 ps

The shift mode reads the same clock figures; its setup is met (+491.1 ps at
SS) and its hold is that of the functional mode. The script's verdict for
runs 28 and 33 is FAIL at SS (setup, insertion delay, skew) and PASS at FF.

Hold at FF is met over the hierarchy for the first time: the delay cells of
the hold feedback (``runs/pae_top_route_10.rst``) cover the flow-control
inputs. Setup at SS now misses by 0.9 ps on the same inputs of ``u_port0``
(and ``u_port1``, ``u_port4``, ``u_port5`` within a picosecond), where the
top's sign-off on the partition's view reads +14.8 ps. The view's setup
constraint on ``txo_ready`` is 295.1 ps at SS; the flat path needs 310.7 ps
(477.6 ps of data path from the pin, 189.8 ps of clock from the pin to the
register, 22.9 ps of setup). The difference is the slew at the pin. The
view's input constraints are scalars, timed with no driving cell and so with
a sharp edge at the pin, while the ``HB1xp67`` delay cell drives the pin
with a 73.5 ps edge at SS, which slows the partition's port buffer
(``input395``, ``BUFx2``). The partition timed alone with its sign-off
extraction shows it: ``make view-input-slew`` (``scripts/view_input_slew.tcl``)
times run 28's sign-off netlist with the functional SDC as the views read it,
without a driving cell, and sets the slew at ``txo_ready``:

.. code-block:: text

   view_input_slew: input slew   0.0 ps: txo_ready setup slack 131.1 ps at u_txo_emit/skid[1][75]$_DFFE_PP_/D
   view_input_slew: input slew  20.0 ps: txo_ready setup slack 124.9 ps at u_txo_emit/skid[1][75]$_DFFE_PP_/D
   view_input_slew: input slew  40.0 ps: txo_ready setup slack 119.6 ps at u_txo_emit/skid[1][75]$_DFFE_PP_/D
   view_input_slew: input slew  73.5 ps: txo_ready setup slack 112.6 ps at u_txo_emit/skid[1][75]$_DFFE_PP_/D

18.5 ps of setup between a sharp edge and the delay cell's. The same holds
for every partition input: a slower edge than the view assumed costs setup
that the top does not see, and a sharper one costs hold.

Views timed at a slew limit
---------------------------

``flow/tcl/port_views.tcl`` now takes ``PAE_VIEW_INPUT_SLEW`` (ps, unset by
default, so the flow's views are as before): setup is timed with that slew
at every data input, hold with a sharp edge, and the view gives each data
input that slew as its ``max_transition``, which the top's repair and
sign-off then hold it to. Written at 80 ps from run 28's final database
(into a folder of their own), the views read

.. code-block:: text

   port views: 1444 input constraints raised to the derated timing
   port views: setup timed at an input slew of 80 ps, max_transition on 364 input pins of 364

and ``txo_ready``'s setup constraint at SS rose from 286.6 and 295.1 ps
(rise and fall) to 302.4 and 314.6 ps, the largest of the 363 inputs by
24.1 ps; the hold constraints did not move. Sign-off's timing and electrical
groups on run 33 with these views in place of run 28's
(``signoff run signoff/pae_top.toml --only slack,electrical``, in a folder
of its own) then read what the flat timing reads, a little more strictly:

.. code-block:: text

   fail setup/func/SS: -0.004681 ns (at least 0), p0_txo_ready to u_port0/txo_ready; 4 of 10980 endpoints miss, by 0.01618 ns in all
   fail slew/func/SS: 7 pins over; worst u_port1/cfg_valid 0.2246 ns (at most 0.08), u_port5/cfg_valid 0.186 ns (at most 0.08)

Hold stays +1.95 ps. At SS the slew at the partitions' input pins of run 33
is under 60 ps on all but 15 of 2,912 (read at the port buffers inside the
partitions over the hierarchy, where the partition's own wire adds to it):
``cfg_valid`` of ``u_port1`` and ``u_port5`` (224.8 and 186.1 ps, on a
400 ps budget), the four ``txo_ready`` behind their delay cells, and the
scan inputs of ``u_port0``. A top built on such views has to mend those
seven pins and close the four ``txo_ready`` paths between hold at FF and
setup at SS, where the delay cell's slow edge now counts. It has not been
built, so the flow still writes its views with a sharp edge.

With the option unset, the script wrote views byte for byte equal to run
28's. With ``PAE_VIEW_INPUT_SLEW=abc`` it stops (``port views:
PAE_VIEW_INPUT_SLEW is abc, not a slew in ps``). Its check that every data
input got its ``max_transition`` has not been seen to fail.

The latest register over the hierarchy is still the top's
``u_handshake/core_data1[12]`` in the west strip, 42.4 ps after the
partitions' latest in run 33 and 66.9 ps after it with run 34's partition.
Run 34's designed tree brings the partitions' registers into 53.9 ps (from
77.3 ps) and their latest 24.5 ps earlier, which leaves the insertion delay
and the skew to the top's strip taps. With run 34's partition the top, whose
hold feedback was written for run 28's partition, misses hold at FF by
1.8 ps on ``rxo_ready`` of ``u_port4``. The files are in
``build/metrics/flat_timing``; those of runs 34 and 33 were written to a
folder of their own, and their shift mode was not read.
