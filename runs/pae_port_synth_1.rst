pae_port, first synthesis
=========================

The first synthesis of ``pae_port`` at ``HASH_CORES`` = 2 gave 78,407 cells
and 9,888 um2 of standard cells, about three times the planned 27,600 cells
and 4,000 um2. It ran hierarchically (``SYNTH_HIERARCHICAL`` = 1 with no
minimum size), so each unit keeps its own count. LVT came first with SLVT
allowed, no adder map and ``-noabc``, at the 1,176 ps target.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
     - planned cells
   * - compression core
     - ``g_core[0].u_core``
     - 11,270
     - 1,353
     - 7,000
   * - compression core
     - ``g_core[1].u_core``
     - 11,155
     - 1,353
     - 7,000
   * - transmit parser
     - ``u_txi_parser``
     - 12,598
     - 2,015
     - 1,500
   * - receive parser
     - ``u_rxi_parser``
     - 9,043
     - 1,425
     - 1,500
   * - block assembler
     - ``u_assembler``
     - 7,384
     - 1,382
     - 2,500
   * - transmit formatter
     - ``u_txo_emit``
     - 7,374
     - 729
     - 1,500
   * - receive formatter
     - ``u_rxo_emit``
     - 3,012
     - 604
     - 1,500
   * - dispatcher and its queues
     - ``u_dispatch``
     - 5,539
     - 2,010
     - 1,000
   * - configuration and status
     - ``u_cfg``
     - 2,077
     - 956
     - 2,400
   * - association and replay check
     - ``u_sa_check``
     - 1,760
     - 344
     - 1,200
   * - buffer arbiter
     - ``u_msg_buffer``
     - 1,174
     - 280
     - 500
   * - memory BIST
     - ``u_mbist``
     - 161
     - 21
     - 
   * - SRAM wrappers (five)
     - 
     - 1,823
     - 10
     - 
   * - stream registers and glue
     - ``pae_port``
     - 4,037
     - 0
     - 
   * - partition
     - 
     - 78,407
     - 12,482
     - 27,600

Counts of the configuration, check and arbiter units leave out their SRAM
wrappers, which are listed together. The planned figure for the BIST is part of
the configuration row. After the floorplan the scan swap turned all 12,506
flip-flops (12,482 at synthesis, more after sizing) into ``SDFH``, since the
partition has no synchronizer. 15% of the cells are SLVT.

The partition's core follows from the cell area as (5,239 + 1.15 x 9,888) /
0.53 = 31,339 um2, a square of 177.12 um instead of about 131 um, and the
block grows by the same factor. The cell count is also over the 52,000 that
the limits file gives for a partition. The parsers, the transmit formatter,
the assembler and the dispatcher carry most of the excess, and most of it is
register state (12,482 flip-flops).

Sizing runs
-----------

Later RTL was synthesized at each ``HASH_CORES`` setting with the parameter
overridden for synthesis only. Its parsers had shrunk to 7,495 and 6,708
cells, so these counts are lower than the table above. Each core adds about
15,000 cells, 11,000 in the core itself and the rest in the assembler's
staging and the dispatcher's midstate registers.

.. list-table::
   :header-rows: 1

   * - ``HASH_CORES``
     - cells
     - standard-cell area (um2)
     - assembler
     - dispatcher
   * - 1
     - 53,737
     - 6,711
     - 5,194
     - 3,100
   * - 2
     - 68,680
     - 8,680
     - 7,337
     - 5,563
   * - 3
     - 84,226
     - 10,740
     - 9,085
     - 7,769

One core misses the throughput target, so 2 stays the setting nearest the
planned size. Even so the partition is more than twice the planned 26,000
instances.
