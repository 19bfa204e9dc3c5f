pae_port, the clock tree's leaves (run 26, placed database)
============================================================

The partition's own tree took 214.3 to 277.7 ps at SS from its clock pin to
its registers in run 21's sign-off, against the specification's 220 ps and
40 ps of spread. Its latest register hung on a level-5 net of 18 leaf
buffers (68.7 fF), and its free registers came behind two delay buffers that
the tree builder adds at the root of the register tree to meet the branches
behind the clock gates, which it builds as a separate macro tree.

Each variant below builds the tree on run 26's placed database in a session
of its own (``clock_tree_synthesis`` after the flow's own hook, without
``-repair_clock_nets``), and reads the clock arrival at every register clock
pin at SS from the placement estimate, with clock wires on M5. Arrivals count
from the port, behind the SDC's driving cell. Buffers counts the tree's
buffers and dummy loads.

.. list-table::
   :header-rows: 1

   * - tree
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - spread (ps)
     - buffers
   * - builder's clustering (20 to 30 within 50 um), BUFx12f, x8, x4f
     - 264.4
     - 283.3
     - 310.0
     - 45.6
     - 1,463
   * - the same, ``-balance_levels``
     - 264.4
     - 283.3
     - 310.0
     - 45.6
     - 1,463
   * - BUFx16f and x12f only
     - 267.4
     - 285.7
     - 307.9
     - 40.5
     - 1,463
   * - BUFx12f only
     - 249.8
     - 276.9
     - 307.4
     - 57.6
     - 1,463
   * - leaves of 40 within 80 um, BUFx12f, x8, x4f
     - 253.6
     - 269.0
     - 290.6
     - 37.0
     - 724
   * - leaves of 60 within 100 um
     - 252.4
     - 274.2
     - 301.9
     - 49.5
     - 622
   * - leaves of 40 within 80 um, BUFx16f and x12f only
     - 258.9
     - 279.2
     - 302.1
     - 43.2
     - 724

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
nothing. Stronger buffers alone moved the latest register by 2 ps, since the
late paths are wire: the level-5 net keeps its length. Larger leaves take a
level out of the tree. At 40 registers within 80 um the latest register came
19 ps earlier, the spread fell under the 40 ps budget and the tree needs half
the buffers; at 60 within 100 um the leaves' own wire took the gain back, and
BUFx16f with their larger input pins did no better. The flow now sets
``CTS_CLUSTER_SIZE = 40`` and ``CTS_CLUSTER_DIAMETER = 80``.

The tree built in the flow (with ``-repair_clock_nets``) added 3,265 hold
buffers at the tree's repair, against 6,812 in run 21, most of the fall from
the scan chains grouped by clock branch, and the worst setup slack after the
tree's repair was +16.8 ps (+80.1 ps in run 21, whose core was five width
steps and a height step larger). The routed figures are in the run's own
record.

The probes read only arrival, and the leaf size was chosen on it. Sign-off
of run 26 then failed the clock slew limit at TT, 60 ps at a register's
clock pin: 39 of 10,710 pins read up to 68.4 ps, all on leaves of 40
registers that the builder strung along a column (``clkbuf_leaf_110``
spans 11.8 x 84.0 um). Of the 234 leaf buffers, 219 drive 40 registers or more.
Run 21, at 20 to 30 registers within 50 um, met that limit. The next build
takes leaves of 40 registers within 50 um, and the probe reads the leaves'
slew at TT beside the arrivals.

Not tried here: a tree of the clock gates as one balanced level (the gates
cloned by their registers' location) and clock wires held on M6, which the
trunk record ranks first for this partition.

Leaf slew beside arrival (run 26's placed database)
---------------------------------------------------

The probe was extended to read the clock slew at every register clock pin
(``slew_max`` at SS, placement estimate, clock wires on M5) and the widest
leaf (half-perimeter of its registers). Each variant ran in a session of its
own with ``BUFx12f``, ``x8`` and ``x4f``, without ``-repair_clock_nets``.

.. list-table::
   :header-rows: 1

   * - leaves
     - latest (ps)
     - spread (ps)
     - buffers
     - slew max (ps)
     - pins over 60 ps
     - widest leaf (um)
   * - 40 within 80 um (run 26)
     - 290.6
     - 37.0
     - 724
     - 74.4
     - 49
     - 95.7
   * - 40 within 60 um
     - 289.5
     - 35.9
     - 726
     - 61.8
     - 4
     - 69.0
   * - 40 within 50 um
     - 289.5
     - 35.9
     - 729
     - 61.8
     - 4
     - 65.9
   * - 36 within 50 um
     - 305.5
     - 38.7
     - 751
     - 55.1
     - 0
     - 62.2
   * - 32 within 50 um
     - 310.8
     - 44.0
     - 776
     - 44.0
     - 0
     - 59.7
   * - 30 within 50 um
     - 308.7
     - 41.9
     - 805
     - 42.1
     - 0
     - 67.8
   * - 40 within 40 um
     - 291.1
     - 37.5
     - 730
     - 45.6
     - 0
     - 55.8

Run 26's routed sign-off read 68.4 ps at TT where this probe reads 74.4 ps
at SS. At 40 within 40 um the slew falls to 45.6 ps at SS with the
arrival and spread of 40 within 80 um; smaller leaves add a tree level and
16 to 20 ps. The flow now sets ``CTS_CLUSTER_DIAMETER = 40``. No partition
has yet been routed with it: the build started from run 26's placement
stopped at the route's ECO stage, before sign-off.

