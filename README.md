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
testbench run that printed them. Runs 21 and 22 are both levels built by
the make targets from a clean checkout on an empty build folder. The
partition of run 21 (`runs/pae_port_signoff_5.rst`) is signed off:
`signoff run` ended in `SIGNOFF PASS pae_port`, with every check passed,
after the flow's new slew stage on the routed database. The top of run 22
(`runs/pae_top_route_6.rst`) is not signed off: its sign-off ends in
`SIGNOFF OPEN pae_top` (26 passed; open: ir, slack, electrical), on hold at
FF (-35.4 ps on 10 flow-control inputs of the partitions), slew (13 pins at
SS) and VDD drop (2.351%), each under its pending row, with setup passing
(+51.9 ps at SS) and DRC, LVS and the rest passing. Over the hierarchy
setup, hold at SS and skew at SS pass; the insertion delay, hold at FF and
now skew at FF do not.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +57.7 ps at SS; `pae_top` +51.9 ps at SS; over the hierarchy +49.5 ps at SS | sign-off of runs 21 and 22, `make check-flat-timing` |
| hold slack | not negative | `pae_port` +0.50 ps at FF; `pae_top` -35.4 ps at FF (10 endpoints), +35.5 ps at SS; over the hierarchy +16.3 ps at SS and -15.1 ps at FF | sign-off of runs 21 and 22, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 75,743 cells and 2,901 taps, routed | run 21 |
| SLVT share | at most 28% of cells | 10.63% in the partition, 12.76% of the top's own cells, 10.77% over the design | runs 21 and 22, `make check-slvt` |
| partition utilization | 53% | 51.10%, routed | run 21, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 22, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 659.4 ps and 86.0 ps at SS, 501.9 ps and 111.3 ps at FF | runs 21 and 22, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.343%, VSS 0.333%; `pae_top` VDD 2.351%, VSS 1.557% (run 17: VDD 3.554% at the spine's lowest row; first figures at the top in run 14: VDD 3.185%, VSS 1.747%); both levels at 1.25 times up to 3.367% (`u_port5`, VDD) | sign-off of runs 21 and 22, `make check-ir-maps` |
| routing | clean | clean at both levels | runs 21 and 22 |
| equivalence, LVS, crossings | pass | pass at both levels | sign-off of runs 21 and 22 |
| DRC | clean | passes at both levels (`pae_top` on 593 of 2,964 windows, `pae_port` on 65 of 324) | sign-off of runs 21 and 22 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains flushed on its routed netlist; `pae_top` 67 chains, 89,748 flip-flops, with the partitions' netlists | runs 21 and 22, `make scan-sim-port`, `make scan-sim-top` |

<img src="runs/pae_top_ir_vdd.png" width="480" alt="VDD drop of pae_top in run 22, drawn by make check-ir-maps">

Open items, at the commit of this table:

- Top hold misses by 35.4 ps at FF on 10 flow-control inputs of the
  partitions (p5_txo_ready into u_port5; 31.5 ps on 8 in run 20), and over
  the hierarchy by 15.1 ps at FF on the same inputs. Their input delay
  counts from the register nearest the mean arrival of the top's clock, the
  partitions' clock pins are earlier at FF, their views ask about 100 ps of
  hold at these pins, and the paths are held by setup as well: the repair
  after the clock tree left u_port4/txo_ready at -20.8 ps in its own
  estimate. A flow-only minimum input delay 55 ps lower on the stream
  inputs was tried and dropped (the repair then left -75.7 ps). A buffer
  ECO on the routed top (`flow/pae_top/route_eco.tcl`, outside the default
  flow, `runs/pae_top_eco_1.rst`) read no miss in its own analysis, but on
  run 22 sign-off read hold at -9.5 ps and slew worse (1.05 ns), and its
  detailed route kept one violation at the trunk's root.
- The insertion delay over the hierarchy is 659.4 ps at SS against 595
  (657.9 ps in run 20). The partitions' registers sit 205 to 273 ps behind
  their clock pin, where the plan gave 220, and the trunk to the pins takes
  361 to 375 ps at SS, where the plan gave 300; the top's registers, balanced
  to the partitions' at SS, come last (616.6 to 659.4 ps). The trunk is
  about 847 um to every partition pin, not the plan's 650 um, and no
  balanced tree from the southwest corner can be much shorter, since the
  farthest partition pin lies about 847 um from the port (specification,
  Clock plan): the budget needs the clock to enter nearer the spine's
  centre. Skew passes at SS (86.0 ps) and now misses at FF (111.3 ps; 99.8
  ps in run 20), since the top's registers, balanced at SS, are early at FF.
- 13 pins over the slew limit at the top at SS (11 in run 20), worst
  0.646 ns. Eleven are repeater inputs on the scan inputs of u_port6 and
  u_port7, whose nets run from the north port band down the plain channel
  between the first two partition columns on M3, about 179 um of M3 with
  no cell in the channel to repeat them, and on along the spine; two are
  the ports scan_out[4] and scan_out[5]. The top's SDCs hold every
  pin to 320 ps, the partitions' inputs and the block's ports too.
- Both levels are now built by the make targets from a clean checkout
  (runs 21 and 22). That build showed two faults that the runs before had
  hidden, both fixed: the top's hold repair after the clock tree stopped the
  flow at the resizer's buffer limit, and the partition missed slew on 11
  pins by up to 3%, which the routed database's threshold-voltage stage now
  mends. Run 22's final stage and sign-off were run on their own, since a
  copy of the partition's new views made the flow's make synthesize and
  place the top again; the databases were put back (`runs/pae_top_route_6.rst`).
- The top's VDD drops 2.351% at peak load against 2%, under the
  partitions, in the top's M7 to M9 grid over them; the grid is the same as
  in run 19, and so is the figure. With the partitions' own drop, seven
  partitions exceed 3% at 1.25 times peak load (worst 3.367%, u_port5).
- The key derivation core keeps constant logic across its SHA-256 core's
  module boundary, which the hierarchical synthesis does not simplify: an
  OR3 with two inputs tied high drove 18 loads at 0.414 ns of slew in run
  19, since the design repair leaves constant nets alone; the flow sizes
  such drivers up after global routing.
- The partition's hold margin is +0.50 ps at FF, with no margin for any
  later change.
- Mutants 19 and 104 of the partition survive; neither changes anything
  reachable after reset (`tb/README.rst`).
- `make scan-sim-top` fails now and then to build (Verilator's hierarchical
  build: undefined `pae_port` symbols on run 19's netlist and run 20's first
  try, a generated header cut short on run 22's first try, beside another
  simulation's build) and passed when run again; the cause was not found.
- The top's sign-off counts the partitions' power only when the
  partition's sign-off has ended before it starts; started earlier, its IR
  and power checks read the top's own cells alone (6.64 mW, run 22's first
  try). `make signoff` runs them in that order.
- CI took 25 minutes on a clean clone of commit 125dcc8 with an empty HOME,
  over the 20 minutes aimed at.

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
25 minutes on a clean clone of commit 125dcc8 with an empty HOME, while
the partition of run 21 was built on the machine, over the 20 minutes aimed
at.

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
| `make -f flow/flow.mk top-final` | `pae_top` through routing, the threshold-voltage ECO on the routed database (`flow/tcl/drv_eco.tcl`) and GDS |
| `make -f flow/flow.mk top-redo-drt` | `pae_top`'s detailed routing again from its saved global route |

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
