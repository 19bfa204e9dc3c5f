Flat timing over the hierarchy, runs 28 and 29
==============================================

``make check-flat-timing`` on the final netlists of run 28 (``pae_port``)
and run 29 (``pae_top``), with sign-off's extraction of each level, in the
functional mode at SS and FF and the shift mode at SS and FF. The block's
port budgets count from the top's registers, as sign-off of the top does.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 26 and 27
     - runs 28 and 29
   * - setup, ``func``, SS
     - -87.4 ps (``u_port7/core_rst_n``)
     - +28.1 ps (``u_port3/txo_ready``)
   * - ``core_rst_n`` setup, SS
     - -87.4 ps
     - +187.2 ps (``u_port4``)
   * - hold, ``func``, SS
     - +25.0 ps
     - +23.8 ps
   * - hold, ``func``, FF
     - +0.1 ps
     - -6.6 ps (``p1_txo_ready`` into ``u_port1``; ``rxo_ready`` -4.4 ps)
   * - insertion delay, SS (at most 595 ps)
     - 683.6 ps
     - 666.2 ps (``u_handshake/core_data1[12]``)
   * - skew, SS (at most 100 ps)
     - 128.1 ps
     - 121.3 ps
   * - insertion delay and skew, FF
     - 501.7 and 85.4 ps
     - 477.7 and 82.0 ps
   * - the partitions' registers, SS
     - 555.5 to 634.2 ps
     - 544.9 to 622.3 ps
   * - the top's registers, SS
     - 596.1 to 683.6 ps
     - 570.8 to 666.2 ps

The core reset now has 187.2 ps of setup: the spine registers stood at the
spine's centre through global placement, and their fanout followed them
(``runs/pae_top_route_9.rst``). The top's sign-off on the views read the
same hold miss at FF as this script (-8.0 ps there, -6.6 ps here, on the
same path): the views' input constraints now come from the derated timer,
where the views of runs 21 to 27 read the partition inputs 7 to 14 ps
better in hold than the flat timing.

The latest register is now the top's ``u_handshake/core_data1[12]``, 43.9 ps
after the partitions' latest (622.3 ps in ``u_port1``). The skew is
the spread from ``u_port3``'s earliest register (544.9 ps) to that one. The
shift mode's figures are in ``build/metrics/flat_timing``; the verdict of
the script is FAIL at SS (insertion delay, skew) and at FF (hold).
