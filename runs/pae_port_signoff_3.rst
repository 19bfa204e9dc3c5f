pae_port, routed and signed off after the RTL changes
=====================================================

Run 16 of the table. It is run 15's global route (commit 7a828ba, 4 threads
up to global routing) with the post-PDN step of commit 0bbc388 applied to
that database, then detailed routing, the scan port step and the final
stage on 8 threads. The post-PDN step redraws the via arrays between the
SRAM grid's M5 straps and the SRAMs' M4 rails with an M4 enclosure of
0.120 um instead of 0.096 um, because an M4 shape four minimum widths high
breaks M4.W.3 (16,869 markers at the top in run 14). It touches nothing but
that via definition, inside the SRAMs' obstructions, which no stage before
detailed routing reads. A rebuild from synthesis runs the same step after
the grid.

Detailed routing fell from 19,214 violations to 1,859, 1,160, 28, 4 and 4,
and reached 0 in its seventh iteration, after 1 h 31 min at 25.7 GB. The
three M4 spacing violations of run 12 at the stacked SRAMs are gone with the
gap of two M4 pitches between them.

``signoff run signoff/pae_port.toml -j 8 --record`` ran every check in 71
minutes. The lines below are the command's own.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 270 s
           fail hold/func/FF: -0.001335 ns (at least 0), u_msg_buffer/asm_rd_data[34]$_DFF_P_/QN to u_assembler/previous_beat[34]$_DFF_P_/SI; 3 of 22255 endpoints miss, by 0.002324 ns in all
           fail hold/shift/FF: -0.001335 ns (at least 0), u_msg_buffer/asm_rd_data[34]$_DFF_P_/QN to u_assembler/previous_beat[34]$_DFF_P_/SI; 3 of 22237 endpoints miss, by 0.002324 ns in all
   PASS  lvs          7 of 7 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 1680 s
   PASS  macros       15 of 15 items passed, 2099 s
   FAIL  routing      6 of 7 items passed, 2961 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row pae_port:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  ir           2 of 3 items passed, 3721 s
           fail pending/drop/VSS: nothing fails under the pending row pae_port:ir:drop/VSS: remove the row
   PASS  drc          3 of 3 items passed, 4023 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4154 s
   FAIL  rtl          7 of 9 items passed, 4230 s
           fail pending/registers: nothing fails under the pending row pae_port:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row pae_port:rtl:macros: remove the row
   SIGNOFF FAIL pae_port (not signed off): 23 passed; failed: rtl, routing, ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rtl, routing and ir failures are the four pending rows of run 12's
misses, which now pass; the rows were removed after this run. The one miss
left is hold at FF, by 1.3 ps on three scan inputs of
``u_assembler.previous_beat``, which has a pending row. The routed database
has had no repair since global routing, so an ECO on it is the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 16
   * - setup slack, SS, func
     - +56.8 ps
     - +48.9 ps
   * - hold slack, FF
     - +1.3 ps
     - -1.3 ps (3 endpoints)
   * - VDD and VSS drop at peak load
     - 0.336% and 0.469%
     - 0.34% and 0.33%
   * - rtl registers and SRAM inputs
     - 2,040 and 93 not shown equal
     - all shown equal
   * - routing violations
     - 3
     - 0
   * - cell area, core
     - 10,271 um2, 172.800 x 172.800 um
     - 10,164.9 um2, 173.232 x 174.960 um
   * - utilization (``make check-utilization``)
     - 52.22%
     - 51.10%
   * - power at peak load
     - 50.65 mW
     - 50.55 mW

The DRC run samples 65 of the partition's 324 windows, as before, so it says
nothing about the new via enclosures unless a window holds one; the top's
DRC run, with 570 windows over eight partitions, is where run 14 found them.
The views for the top were written from the routed database one corner a
session (``make -f flow/flow.mk port-views``).
