pae_port, first placement
=========================

The netlist of the first synthesis (78,407 cells, ``HASH_CORES`` = 2) was
placed on its designed floorplan: a core of 177.12 um square, the message
buffer, replay window and association table stacked on the west edge in MY,
the two midstate SRAMs on the east edge in R0, stream pins on the north edge
and configuration, status, scan and clock pins on the south edge. After the
floorplan every flip-flop was swapped for ``SDFH``. Global placement was
timing driven and routability driven at a density of 0.62, and the bands of
4 um on the SRAM pin edges were held at 20% until the end of global
placement. Setup is met at SS with the 5% derate, the 35 ps uncertainty and
ideal clocks.

.. code-block:: text

   worst slack max 28.57
   worst slack min 10.33
   core_clk period_min = 1147.43 fmax = 871.51
   Design area 15713 um^2 50% utilization.
   [INFO GPL-0042] Number of overflowed tiles: 468 (0.47%)

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - instances (taps excluded)
     - 78,407
     - 73,663
   * - tap cells
     -
     - 3,209
   * - scan flip-flops
     - 0
     - 12,506
   * - SLVT share
     - 15.2%
     - 10.1%
   * - utilization with macros
     - 48.2% (cells after growth 53%)
     - 49.8%
   * - worst setup slack at SS
     -
     - +28.6 ps
   * - worst hold slack at SS
     -
     - +10.3 ps

The worst paths start at the assembler's staging handshake
(``u_assembler/taken``) and end in a compression core's precomputed
h + K + W register (``hkw``). The worst has 30 logic levels, 6 of them
in the assembler (with a fanout of 24 on one net) and 24 in the core, and
arrives at 1,084 ps against a required 1,112 ps. Of the 22 endpoints under
100 ps of slack, 20 are of this kind, to either core, and two run from the
receive descriptor queue to the assembler's job address (92 ps).
Inside a core the round loop keeps 187 ps.

The SRAM pin bands ended between 3% and 8% full, and the cells gathered
along the north edge and in the middle, as the floorplan intends. The clock
tree, hold repair and routing were not run, and the slack above has no
clock skew in it.
