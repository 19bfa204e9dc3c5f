pae_port, first sign-off run
============================

``signoff run signoff/pae_port.toml -j 10 --record`` on the routed database
of run 10, started at the end of the flow. Run 10 was synthesized from the
RTL one commit before the freeze, whose only difference is the formatter's
sideband register. The lines below are the command's own.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 90 s
   FAIL  structure    5 of 6 items passed, 96 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[7]
   PASS  crossings    2 of 2 items passed, 230 s
   FAIL  electrical   10 of 13 items passed, 326 s
           fail slew/func/SS: 1 pins over; worst g_core[1].u_core/_15843_/B 0.329 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst g_core[1].u_core/_15843_/B 0.329 ns (at most 0.32)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3], scan_in[4], scan_in[5] and 4 more
   PASS  parasitics   3 of 3 items passed, 330 s
   FAIL  slack        30 of 36 items passed, 341 s
           fail hold/func/SS: -0.016264 ns (at least 0), scan_in[1] to u_dispatch/g_mid[0].inner[74]$_DFF_P_/SI; 3 of 22299 endpoints miss, by 0.02753 ns in all
           fail hold/func/FF: -0.002625 ns (at least 0), scan_in[1] to u_dispatch/g_mid[0].inner[74]$_DFF_P_/SI; 1 of 22299 endpoints miss, by 0.002625 ns in all
   PASS  corners      11 of 11 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 537 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  exceptions   3 of 3 items passed, 1902 s
   PASS  constrained  19 of 19 items passed, 1903 s
   PASS  clocks       10 of 10 items passed, 1903 s
   PASS  sdc          20 of 20 items passed, 1904 s
   PASS  bench        13 of 13 items passed, 2327 s
   PASS  coverage     3 of 3 items passed, 2493 s
   PASS  macros       15 of 15 items passed, 2643 s
   PASS  gatesim      20 of 20 items passed, 2674 s
   PASS  drc          3 of 3 items passed, 2765 s
   PASS  power        3 of 3 items passed, 2805 s
   PASS  mutants      2 of 2 items passed, 2959 s
   FAIL  ir           0 of 2 items passed, 3017 s
           fail drop/VSS: 0.591 % (at most 0.4), 4.14 mV at u_sa_check/u_replay/u_ram (9.44, 33.12)
           fail drop/VDD: 0.65371 % (at most 0.4), 4.58 mV at u_sa_check/u_replay/u_ram (9.44, 33.504)

Setup holds in both modes at every corner with extracted parasitics, with
+82.5 ps at SS in ``func`` (``core_rst_n`` to a clock gate's enable). The
hold misses all start at ``scan_in[1]``, one of the nine scan ports that this
database has without a port buffer, so the three are the same fault as the
``port_buffers`` item. The stitcher now buffers every scan port, and a
rebuild from the frozen RTL will not have them. The one slew miss is a net in
a compression core, 9 ps over the limit.

The kit's DRC deck finds nothing in the GDS, and the testbench passes on
the synthesized and the final netlist from every start (gatesim). The
static drop at peak load, the first figure before any fix, is 0.654% on VDD
and 0.591% on VSS against the partition's 0.4%, worst at the replay SRAM on
the west edge. The routing, rtl and grid checks had not finished when the
session ended, so the run has no verdict and ``runs/signoff.csv`` was not
written.

``cfg_addr[7]`` is unread because no partition table has more than 128
words. It is now listed under ``[[allow]]`` with that reason, and
``signoff run --only structure`` on the same database then passed (7 of 7
items).
