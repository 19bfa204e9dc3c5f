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
testbench run that printed them. Nothing is signed off. The partition was
rebuilt from the frozen RTL (run 12) and routed; its `signoff run` is
recorded in `runs/pae_port_signoff_2.rst` and ends in `SIGNOFF FAIL` (rtl
and routing fail, the VSS drop is open). The top was routed once (run 13)
with its detailed route stopped after two iterations, and its `signoff run`
had not finished when these figures were taken (`runs/pae_top_route_1.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +56.8 ps at SS, extracted, met in both modes at every corner | sign-off of run 12 |
| hold slack | not negative | `pae_port` +1.3 ps at FF, +8.9 ps at SS | sign-off of run 12 |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 77,661 cells and 2,862 taps, routed | run 12 |
| SLVT share | at most 28% of cells | 9.79% in the partition, 16.64% of the top's own cells, 10.16% over the design | run 12 with the top's global route of run 13, `make check-slvt` |
| partition utilization | 53% | 52.22%, routed | run 12, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 4 |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | partition pin to register 224 to 272 ps at SS (extracted); flat timing not run | sign-off of run 12 |
| static IR drop | 0.4% in a partition at peak load (3% in all at 1.25 times) | `pae_port` VDD within 0.4%, VSS 0.469%; first figures before any fix (run 10) VDD 0.654%, VSS 0.591% | sign-off of run 12 |
| routing | clean | `pae_port` 3 violations left by the router, at stacked SRAM pins | run 12 |
| equivalence, LVS, crossings | pass | `pae_port` passes all three | sign-off of run 12 |
| DRC | clean | `pae_port` see the sign-off record | sign-off of run 12 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains of 1,341 and 1,342 flip-flops flushed on the routed netlist | run 12, `make scan-sim-port` |

Open items, at the commit of this table:

- The partition's sign-off run on run 12 and its misses are in
  `runs/pae_port_signoff_2.rst` and `signoff/pending`. VSS drop is 0.469%
  against 0.4% at a clock buffer.
- The router left 3 violations in run 12, M4 spacing at the `rdata[0]` pin
  of each SRAM that is stacked directly on another. The floorplan generator
  needs a gap of a few tracks between stacked SRAMs.
- The SRAM clocks are not early as the clock plan asks: 263 to 302 ps after
  the partition pin at SS against 224 to 272 ps at the registers. Hold is
  met with buffers (9,100 in the partition, 4,084 of them on scan inputs).
- Hold at FF is +1.3 ps inside the partition, less than the 4 to 6 ps by
  which flat timing over a hierarchy can read worse.
- The partitions and the top are about three and two times their planned
  instance counts (specification, Sizing).
- The rtl check fails on run 12: 41 registers (the transmit parser's
  checksum offsets and one formatter bit) with a counterexample against the
  RTL, 1,999 registers and 93 SRAM inputs unproved, while equivalence with
  synthesis and the gate-level bench pass. The cause is not found yet.
- The top (run 13) is routed but not clean: its detailed route was stopped
  after two iterations with 3,068 violations, setup misses by 113 ps at SS
  and hold by 67 ps at FF, 2,258 pins miss the slew limit, and 876 crossings
  have no `[[crossing]]` entry. Its misses seen so far stand in
  `signoff/pending`; its sign-off run did not finish.
- Flat timing, the IR maps, the channel widths on routed data and the top's
  scan shift were not run, since they read the top's full sign-off outputs.
- CI took 36 minutes on a clean checkout of commit 448a6f5 while other jobs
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
