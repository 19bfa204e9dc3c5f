Flat timing over the hierarchy, run 37
======================================

``make check-flat-timing`` on the final netlists of run 37 at both levels,
with sign-off's extraction of each level from the two ``signoff run
--record`` runs, in the functional and shift modes. The block's port budgets
count from the top's registers, as sign-off of the top does.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 28 and 33
     - run 37
   * - setup, ``func``, SS
     - -0.9 ps (``p0_txo_ready`` into ``u_port0``)
     - +10.9 ps (``u_dispatch/u_tx_order`` to ``u_txo_emit/term_sum[16]`` in every partition)
   * - ``txo_ready`` setup, SS
     - -0.9 ps
     - +21.5 ps (``u_port4``)
   * - hold, ``func``, SS
     - +23.8 ps
     - +25.4 ps
   * - hold, ``func``, FF
     - +2.0 ps
     - +2.7 ps (``p6_txo_ready`` into ``u_port6/u_txo_emit/frame_sent``)
   * - insertion delay, SS (at most 595 ps)
     - 667.8 ps (``u_handshake/core_data1[12]``)
     - 689.9 ps (``u_handshake/core_data1[2]``)
   * - skew, SS (at most 100 ps)
     - 119.7 ps
     - 130.8 ps
   * - insertion delay and skew, FF
     - 479.3 and 81.5 ps
     - 495.9 and 103.8 ps
   * - the partitions' registers, SS
     - 548.1 to 625.4 ps
     - 559.1 to 642.5 ps
   * - the top's registers, SS
     - 572.5 to 667.8 ps
     - 568.1 to 689.9 ps

.. code-block:: text

   flat_timing: func SS: core_clk insertion delay 689.9 ps at u_handshake/core_data1[2]$_DFFE_PP_/CLK over 92402 registers, at most 595, MISSED
   flat_timing: func SS: core_clk skew 130.8 ps, earliest at u_port7/u_cfg/stage[281]$_DFF_P_/CLK, at most 100, MISSED
   flat_timing: func FF: core_clk insertion delay 495.9 ps at u_scheduler/armed_nsec[11]$_DFFE_PP_/CLK over 92402 registers, at most 595, met
   flat_timing: func FF: core_clk skew 103.8 ps, earliest at u_distribute/u_keygen/u_sha_core/digest[232]$_DFFE_PP_/CLK, at most 100, MISSED

The script's verdict is FAIL at SS (insertion delay and skew) and at FF
(skew). Setup and hold are met in both modes; the shift mode reads the same
clock figures, with setup +372.9 ps and hold +25.4 ps at SS and +639.8 and
+2.7 ps at FF. The make target therefore stops with an error, as it must.

At ``txo_ready`` the top's sign-off on the partition's view reads
+13.7 ps of setup at SS and +2.0 ps of hold at FF, where the flat timing
reads +21.5 and +2.7 ps, so on this layout the view is the stricter of the
two. The partition's stage ``5_ready`` made the difference since runs 28
and 33 (``runs/pae_top_route_11.rst``).

Run 36's clock tree, built anew on the mended RTL, puts the top's
registers 22 ps later at the late end than run 33's did, and the
partitions' registers 11 to 17 ps later, so the insertion delay and the
skew at SS are missed by more than in run 33. At FF the top's own spread,
from the key derivation core's ``digest`` registers to the scheduler's time
registers, is now 103.8 ps and sets the skew alone. The files are in
``build/metrics/flat_timing``.
