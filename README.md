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
testbench run that printed them. Nothing is signed off. The partition's
`signoff run` on run 12 is recorded in `runs/pae_port_signoff_2.rst` and ends
in `SIGNOFF FAIL` (rtl and routing fail, the VSS drop is open). The top was
routed clean in run 14 and its `signoff run` is recorded in
`runs/pae_top_route_2.rst`. It ends in `SIGNOFF FAIL`: ir, drc and levels
fail, lvs failed only on a stale pending row, and setup, hold, slew and
capacitance are open. The partition changes of commit 7a828ba, meant to mend
its rtl and routing misses, have been built only to global routing.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +56.8 ps at SS; `pae_top` -61.4 ps at SS (237 endpoints); over the hierarchy -183.8 ps at SS | sign-off of runs 12 and 14, `make check-flat-timing` |
| hold slack | not negative | `pae_port` +1.3 ps at FF; `pae_top` -52.2 ps at FF (16 endpoints); over the hierarchy +1.3 ps at FF | sign-off of runs 12 and 14, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 77,661 cells and 2,862 taps, routed | run 12 |
| SLVT share | at most 28% of cells | 9.79% in the partition, 12.38% of the top's own cells, 9.96% over the design | runs 12 and 14, `make check-slvt` |
| partition utilization | 53% | 52.22%, routed | run 12, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 14, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 643.4 ps and 83.1 ps at SS, 497.2 ps and 160.2 ps at FF | runs 12 and 14, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.336%, VSS 0.469%; `pae_top` VDD 3.185%, VSS 1.747% (first figures at the top); both levels at 1.25 times up to 3.355% (`u_port1`, VDD) | sign-off of runs 12 and 14, `make check-ir-maps` |
| routing | clean | `pae_port` 3 violations at stacked SRAM pins; `pae_top` clean | runs 12 and 14 |
| equivalence, LVS, crossings | pass | pass at both levels; the top's lvs check failed only on its pending row for run 13's shorts, since removed | sign-off of runs 12 and 14 |
| DRC | clean | `pae_port` passes; `pae_top` fails, 16,869 M4.W.3 and 6 M7.W.3 markers in 570 of 2,850 windows | sign-off of runs 12 and 14 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains flushed on its routed netlist; `pae_top` 67 chains, 89,924 flip-flops, with the partitions' netlists | runs 12 and 14, `make scan-sim-port`, `make scan-sim-top` |

<img src="runs/pae_top_ir_vdd.png" width="480" alt="VDD drop of pae_top in run 14, drawn by make check-ir-maps">

Open items, at the commit of this table:

- Top setup misses by 61.4 ps at SS on 237 paths from one register through
  a chain of about twenty buffers to the 512 enables of the handshake's key
  register. Slew repair strings such buffers along a high-fanout net's route;
  a tree built first (`repair_design -buffer_gain`) is the next step.
- Top hold misses by 52.2 ps at FF on the 16 flow-control inputs of the
  partitions. The flow's estimate puts a partition's clock pin 70 ps earlier
  at FF than the extraction does, so it saw no setup room for more delay
  there. The trunk's wire estimate (`PAE_TRUNK_WIRE_RC`, 5.93 ohm/um and
  0.176 fF/um) must follow the extraction (13.3 to 14.9 ohm/um and about
  0.11 fF/um on its east runs), after which the flow's extra hold
  uncertainties can go.
- 2,069 pins over the slew limit at the top are on two constant nets inside
  the key derivation core (a TIEHI cell on 506 pins, an inverter on 764),
  which the removal of synthesis buffers ahead of global placement joined
  after the tie fanout repair had split them. 7 pins are over their
  capacitance limit.
- Over the hierarchy the insertion delay is 643.4 ps at SS against 595, and
  the skew 160.2 ps at FF against 100: the trunk is slower than planned, and
  the top's delay chains, balanced at SS, leave its registers early at FF.
- The top's VDD drops 3.185% at peak load against 2%, at a clock buffer
  of the spine's west tap, whose 45 buffers and delay cells sit in the
  spine between x = 33 and 78 um; VSS 1.747%. With the partitions' own drop
  the worst partition reaches 3.355% at 1.25 times peak load.
- DRC fails at the top: M4.W.3 on the M4 enclosures (0.096 um high, four
  minimum widths) of the via arrays that join the partition's M5 straps to
  the SRAMs' M4 rails, which the partition's own sampled DRC run did not
  hit, and M7.W.3 where the trunk's double-width M7 wires run.
- The top's levels check fails, since the partition's own sign-off (run 12)
  fails and its RTL has changed since.
- The partition built from commit 7a828ba (rtl names, constant bits, SRAM
  gap, SRAM clocks two levels higher) has been judged at global routing
  only; its routing, sign-off and views, and the top built on them, are the
  next run. The VSS drop of 0.469% in the partition is still open.
- Mutants 19 and 104 of the partition survive; neither changes anything
  reachable after reset (`tb/README.rst`).
- CI took 38 minutes on a clean checkout of commit 7a828ba while the top's
  sign-off ran, over the 20 minutes aimed at.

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
