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
testbench run that printed them. Nothing is signed off. The partition of
run 16 (`runs/pae_port_signoff_3.rst`) fails sign-off on hold at FF, by
1.3 ps on three scan inputs, and otherwise only on four pending rows whose
misses it showed to be gone, since removed. The top of run 17 (`runs/pae_top_route_3.rst`)
was routed clean on it. Its sign-off ends in `SIGNOFF FAIL`, with setup,
hold, slew, capacitance and the VDD drop open, and its ir check was run
again on its own after the bump points had been regenerated for the new die.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +48.9 ps at SS; `pae_top` -54.9 ps at SS (159 endpoints); over the hierarchy -203.7 ps at SS | sign-off of runs 16 and 17, `make check-flat-timing` |
| hold slack | not negative | `pae_port` -1.3 ps at FF (3 endpoints); `pae_top` -9.7 ps at FF (6 endpoints); over the hierarchy +0.6 ps at FF and -26.3 ps at SS | sign-off of runs 16 and 17, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 75,743 cells and 2,901 taps, routed | run 16 |
| SLVT share | at most 28% of cells | 10.63% in the partition, 12.75% of the top's own cells, 10.77% over the design | runs 16 and 17, `make check-slvt` |
| partition utilization | 53% | 51.10%, routed | run 16, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 17, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 704.1 ps and 122.6 ps at SS, 511.0 ps and 132.3 ps at FF | runs 16 and 17, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.343%, VSS 0.333%; `pae_top` VDD 3.554%, VSS 1.557% (first figures at the top in run 14: VDD 3.185%, VSS 1.747%); both levels at 1.25 times up to 3.368% (`u_port5`, VDD) | sign-off of runs 16 and 17, `make check-ir-maps` |
| routing | clean | clean at both levels | runs 16 and 17 |
| equivalence, LVS, crossings | pass | pass at both levels | sign-off of runs 16 and 17 |
| DRC | clean | passes at both levels (`pae_top` on 593 of 2,964 windows; run 14's M4.W.3 and M7.W.3 markers are gone) | sign-off of runs 16 and 17 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains flushed on its routed netlist; `pae_top` 67 chains, 89,748 flip-flops, with the partitions' netlists | runs 16 and 17, `make scan-sim-port`, `make scan-sim-top` |

<img src="runs/pae_top_ir_vdd.png" width="480" alt="VDD drop of pae_top in run 17, drawn by make check-ir-maps">

Open items, at the commit of this table:

- Top setup misses by 54.9 ps at SS on 159 paths from the key derivation
  core's busy register, through about fourteen large buffers in series, to
  the enables of its window registers. Slew repair strings such buffers
  along a high-fanout net's route, as it did on the handshake's key enables
  in run 14. A fanout limit in the flow's SDC, so that repair builds a tree,
  or a copy of the register is the next step.
- Top hold misses by 9.7 ps at FF on 6 flow-control inputs of the partitions
  (52.2 ps on 16 in run 14). The flow balanced the top's registers on views
  written from the partition's global route. Over the hierarchy the top's
  registers are clocked at 634 to 704 ps at SS and the partitions' at 582 to
  667 ps, so the top's registers came out about 50 ps late.
- The insertion delay over the hierarchy is 704.1 ps at SS against 595, and
  the skew 122.6 ps at SS and 132.3 ps at FF against 100. Over the hierarchy
  hold misses by 26.3 ps at SS on a scan input port. The top's tree is to be
  balanced again on the routed partition's views.
- 267 pins over the slew limit at the top, on long two-pin nets between
  repair buffers and on partition outputs that run across a partition's
  width (the constant nets of run 14 are gone), and 1 pin over its
  capacitance limit.
- The top's VDD drops 3.554% at peak load against 2%, at the same clock
  buffer of the spine's west tap as in run 14 (3.185%); the padding of the
  clock buffers did not lower it. VSS 1.557%. With the partitions' own drop,
  seven partitions exceed 3% at 1.25 times peak load (worst 3.368%).
- The partition misses hold by 1.3 ps at FF on three scan inputs, which
  also holds the top's levels check open; an ECO on its routed database is
  the next step.
- Mutants 19 and 104 of the partition survive; neither changes anything
  reachable after reset (`tb/README.rst`).
- CI took 34 minutes on a clean checkout of commit 0bbc388 while the top's
  flow ran, over the 20 minutes aimed at.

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
36 minutes on a clean checkout of commit 448a6f5 with an empty HOME, while
other jobs ran on the machine, over the 20 minutes aimed at.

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
