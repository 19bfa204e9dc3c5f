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
testbench run that printed them. Nothing is signed off. The partition has
been routed once (run 10), from the RTL one commit before the freeze; the top
has not been routed yet, and no full `signoff run` has finished at either
level.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack at SS | 850 MHz | `pae_port` +82.5 ps, extracted, met in both modes at every corner | sign-off of run 10 |
| hold slack | not negative | `pae_port` -16.3 ps at SS, 3 endpoints, all from the unbuffered `scan_in[1]` | sign-off of run 10 |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 78,263 cells and 2,822 taps after the tree | run 10 |
| SLVT share | at most 28% of cells | 10.84% in the partition, 11.23% over the design | run 10 with the top of run 4, `make check-slvt` |
| partition utilization | 53% | 53.94% after the tree | run 10, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 4 |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | partition pin to register 245 to 331 ps at SS (estimated wires); flat timing not run | run 10 |
| static IR drop | 0.4% in a partition at peak load (3% in all at 1.25 times) | `pae_port` VDD 0.654%, VSS 0.591%, first figures before any fix | sign-off of run 10 |
| routing | clean | `pae_port` 3 violations left by the router | run 10 |
| equivalence, LVS, crossings, gate-level bench | pass | `pae_port` passes all four | sign-off of run 10 |
| DRC | clean | `pae_port` clean (kit deck) | sign-off of run 10 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | not run on a routed netlist | |

Open items, at the commit of this table:

- The partition's first `signoff run` (on run 10) is recorded in
  `runs/pae_port_signoff_1.rst` with the checks that had finished, and its
  misses stand in `signoff/pending`. Its database is of the RTL one commit
  before the freeze. No `signoff run` of the top has been made.
- Run 10's router left 3 violations. Its scan chains were stitched before the
  stitcher buffered the scan ports, so scan_in[1] to [6] and scan_out[0] to
  [2] have no port buffer.
- The partition's clock tree misses its budgets: registers see the clock
  245 to 331 ps after the pin at SS against 220 ps and 40 ps of skew, and
  the SRAMs are not tapped early (specification, Clock plan).
- Utilization is 53.94% after the tree, above the 53% that the outline is
  sized for; the specification derives the outline that 53% gives.
- The partitions and the top are about three and two times their planned
  instance counts (specification, Sizing).
- The top has been placed and its tree built on the views of run 5 (runs 7
  and 8); it has not been routed on the views of a routed partition.
- The own scripts for flat timing, IR maps, channels and scan shift have
  been run only on stand-in data, since they read sign-off's outputs of
  routed databases.
- CI took 35 minutes on a clean checkout of commit e1fa5c0 while other jobs
  ran, over the 20 minutes aimed at.

## RTL freeze

The RTL is frozen at commit 9c008be. A later RTL change needs a reason from
a report, a review or a failing test.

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
35 minutes on a clean checkout of commit e1fa5c0 with an empty HOME, while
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
