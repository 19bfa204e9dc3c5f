pae_port, placement of the smaller parsers
==========================================

The RTL of the parsers and formatters changed after the first placement, and the
partition was synthesized and placed again with the same settings. The
synthesized netlist fell from 78,407 to 68,744 cells and from 9,888 to
8,691 um2, mostly in the parsers (12,598 to 7,478 and 9,043 to 6,785 cells).
The floorplan generator sized the core from the new area, so the core is now
169.776 x 170.640 um. The stacks, pin edges and keep-out bands are unchanged.

.. code-block:: text

   worst slack max 26.53
   worst slack min 10.30
   core_clk period_min = 1149.47 fmax = 869.97
   Design area 14644 um^2 51% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 308 (0.34%)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this placement
   * - synthesized cells
     - 78,407
     - 68,744
   * - placed instances (taps excluded)
     - 73,663
     - 66,114
   * - scan flip-flops
     - 12,506
     - 11,182
   * - SLVT share
     - 10.1%
     - 10.3%
   * - core (um)
     - 177.120 x 177.120
     - 169.776 x 170.640
   * - utilization with macros
     - 49.8%
     - 51%
   * - worst setup slack at SS
     - +28.6 ps
     - +26.5 ps
   * - worst hold slack at SS
     - +10.3 ps
     - +10.3 ps
   * - routing overflow in global placement
     - 0.47% of tiles
     - 0.34% of tiles

The worst path is the same kind as before. It starts at
``u_assembler/taken[7]``, passes 5 gates in the assembler and 26 in the
second core, and ends at ``g_core[1].u_core/hkw[31]``, arriving at 1,086 ps
against a required 1,113 ps. Of the 49 endpoints under 100 ps of slack, 47 lie
on the path from the assembler's staging handshake into a core's h + K + W
register, and two run from the receive order queue to the assembler's job
address (63 ps). No clock tree was built, so the slack has no skew in it.
