# rombowline-pae

rombowline-pae computes and checks IEEE 1588 AUTHENTICATION TLV integrity
check values (HMAC-SHA256, truncated to 128 bits) for eight switch ports, in
ASAP7 at 850 MHz. Each port has a hardened partition, `pae_port`, which tags
transmit frames and verifies receive frames at one two-block message every
100 cycles. The top level, `pae_top`, holds the AHB-Lite register block, the
key derivation core, the distribution of keys and table writes to the
partitions, and the scheduler that switches keys at a programmed PTP time.

<img src="runs/pae_port_place.png" width="320" alt="pae_port after placement">

The design is described in `doc/`: the specification, the interface manual,
which gives every port, register and ordering rule, and the design review
table.

## Targets and results

Figures are from the runs named, as in `runs/README.rst` (flow) or by the
testbench run that printed them. The partition of run 18
(`runs/pae_port_signoff_4.rst`) is signed off: `signoff run` ended in
`SIGNOFF PASS pae_port`, with every check passed. It is run 16's routed
database with one clock buffer swapped from SLVT to LVT by the flow's hold
repair stage. The top of run 19 (`runs/pae_top_route_4.rst`) is not signed
off: its sign-off ends in `SIGNOFF FAIL`, on hold at FF, with slew and
capacitance open and setup passing (+25.4 ps at SS, where run 17 missed by
54.9 ps). It ran while the partition's sign-off was still running, so its ir
and levels checks did not yet see the partition's results; run again alone
afterwards, ir reads VDD 2.351% against 2% and levels passes.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +48.9 ps at SS; `pae_top` +25.4 ps at SS; over the hierarchy -181.1 ps at SS | sign-off of runs 18 and 19, `make check-flat-timing` |
| hold slack | not negative | `pae_port` +0.37 ps at FF; `pae_top` -40.3 ps at FF (12 endpoints); over the hierarchy +15.9 ps at SS and +2.3 ps at FF | sign-off of runs 18 and 19, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 75,743 cells and 2,901 taps, routed | run 18 |
| SLVT share | at most 28% of cells | 10.63% in the partition, 11.84% of the top's own cells, 10.71% over the design | runs 18 and 19, `make check-slvt` |
| partition utilization | 53% | 51.10%, routed | run 18, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 19, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 667.5 ps and 86.0 ps at SS, 512.2 ps and 159.9 ps at FF | runs 18 and 19, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.343%, VSS 0.333%; `pae_top` VDD 2.351%, VSS 1.557% (run 17: VDD 3.554% at the spine's lowest row; first figures at the top in run 14: VDD 3.185%, VSS 1.747%); both levels at 1.25 times up to 3.367% (`u_port5`, VDD) | sign-off of runs 18 and 19, `make check-ir-maps` |
| routing | clean | clean at both levels | runs 18 and 19 |
| equivalence, LVS, crossings | pass | pass at both levels | sign-off of runs 18 and 19 |
| DRC | clean | passes at both levels (`pae_top` on 593 of 2,964 windows, `pae_port` on 65 of 324) | sign-off of runs 18 and 19 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains flushed on its routed netlist; `pae_top` 67 chains, 89,748 flip-flops, with the partitions' netlists | runs 18 and 19, `make scan-sim-port`, `make scan-sim-top` |

<img src="runs/pae_top_ir_vdd.png" width="480" alt="VDD drop of pae_top in run 19, drawn by make check-ir-maps">

Open items, at the commit of this table:

- Top hold misses by 40.3 ps at FF on 12 flow-control inputs of the
  partitions (p4_txo_ready into u_port4; 9.7 ps on 6 in run 17). The
  top's tree was balanced on the routed partition's views, and the flow's
  estimate of the trunk puts the partitions' clock pins earlier than the
  extraction does: at FF sign-off reads u_port4's pin at 322.9 ps, where each
  trunk stage after the first is 12 to 19 ps slower than the flow's estimate
  of u_port2's branch (266.0 ps at its pin). The trunk's wire estimate is to
  be set again from this run's extraction.
- Over the hierarchy setup misses by 181.1 ps at SS: one INVx13 at
  x = 82 um in the spine drives cfg_data[60] of all eight partitions, out to
  u_port3's pin at x = 659 um, on one unbuffered net, and its wire with
  u_port3's first buffer takes 961 ps. Neither the top's flow nor sign-off
  holds a partition's input pin to a slew limit, so nothing repaired it, and
  the top's own setup passes on the view's arc. A slew limit on the
  partitions' inputs in the top's flow is the next step.
- The insertion delay over the hierarchy is 667.5 ps at SS against 595, and
  the skew 159.9 ps at FF against 100 (86.0 ps at SS passes). The top's
  registers were balanced at SS with delay chains of LVT buffers; at FF they
  come at 352 to 430 ps and the partitions' at 438 to 512 ps.
- 33 pins over the slew limit at the top at SS (267 in run 17), worst
  0.414 ns on about twenty inputs of the key derivation core, and 1 pin
  over its capacitance limit (25.83 fF against 23.04 fF).
- The top's VDD drops 2.351% at peak load against 2%, under u_port5, in
  the top's M7 to M9 grid over the partitions; the spine's lowest row, where
  run 17 read 3.554%, now reaches the straps. With the partitions' own drop,
  seven partitions exceed 3% at 1.25 times peak load (worst 3.367%). The full
  sign-off of run 19 ran its ir check before the partition's sign-off had
  written its power, read the top's own cells alone (6.5 mW) and passed at
  0.63%; the figures here come from `signoff run --only ir`, run again after
  it (0.411 W).
- The partition's hold margin is +0.37 ps at FF; flat timing reads hold
  inside the partitions no worse than that (+2.3 ps over the hierarchy at
  FF), but there is no margin for any later change.
- Mutants 19 and 104 of the partition survive; neither changes anything
  reachable after reset (`tb/README.rst`).
- `make scan-sim-top` failed once to link (Verilator's hierarchical build,
  undefined `pae_port_protectlib` symbols) and passed when run again; the
  cause was not found.
- CI took 36 minutes on a clean clone of this table's sources with an
  empty HOME, over the 20 minutes aimed at.

## RTL freeze

The RTL is frozen at commit 9c008be. A later RTL change needs a reason from
a report, a review or a failing test. The specification (RTL freeze) lists
each change since then with its reason.

## Tools

The sign-off of this project is the machine's `signoff` command (version
1.6d); only its `SIGNOFF PASS` counts as signed off. The flow needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog and KLayout's Python module for
the layout pictures. `make model` needs Debian's `rumur`.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` for both
levels, synthesizes, floorplans and globally places `pae_port` with its scan
chains stitched, holds the placed partition to the floorplan and scan targets
(and shows that check failing on a turned macro, a cut chain and an SDC with
an unmatched port), and runs `signoff run --early` on both levels. It took
36 minutes on a clean clone of the sources of run 19's records with an
empty HOME, while the top's sign-off ran on the machine, over the 20
minutes aimed at.

| target | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench, mutant and coverage checks at both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each, the project's own scripts and the hand-off views (hours) |
| `make signoff-scripts` | the own scripts on the built levels, and each on its bad input |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` |
| `make reset-sim` | the four-state reset simulation of the whole top in Icarus |
| `make scan-sim-port`, `make scan-sim-top` | every scan chain flushed on the layout's netlist |
| `make metrics` | utilization, SLVT share, channels, flat timing and IR maps |
| `make model` | the Murphi protocol models (outside CI) |
| `make -f flow/flow.mk port-final` | `pae_port` through routing and GDS |
| `make -f flow/flow.mk port-views` | the routed partition's LEF and Liberty, one corner a session |
| `make -f flow/flow.mk top-place` | `pae_top` through detailed placement |

The own scripts that read sign-off's outputs (flat timing, IR maps) need a
full `signoff run` of both levels first. `signoff` itself is the sign-off;
those scripts cover only the targets that it does not measure.

Build output goes to `build/`, which may be a link to a scratch disk.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi models, the Python reference model and the vector generator |
| `tests/cases/` | generated test vectors and the bad inputs of the project's own checks |
| `designs/`, `signoff/` | the sign-off configuration of each level, with the locked limits |
| `flow/` | constraints, ORFS configuration, Tcl hooks and floorplan generators |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface manual and review table |
