# rombowline-pae

rombowline-pae computes and checks IEEE 1588 AUTHENTICATION TLV integrity
check values (HMAC-SHA256, truncated to 128 bits) for eight switch ports, in
ASAP7 at 850 MHz. Each port has a hardened partition, `pae_port`, which tags
transmit frames and verifies receive frames at one two-block message every
100 cycles. The top level, `pae_top`, holds the AHB-Lite register block, the
key derivation core, the distribution of keys and table writes to the
partitions, and the scheduler that switches keys at a programmed PTP time.

<img src="runs/pae_port_26_cells.png" width="480" alt="pae_port of run 26, placement by unit">

The design is described in `doc/`: the specification, the interface manual,
which gives every port, register and ordering rule, the integration notes for
the chip that carries the block, and the design review table.

## Targets and results

Figures are from the runs named, as in `runs/README.rst` (flow) or by the
testbench run that printed them. Run 26 (`pae_port`) and run 27
(`pae_top`) are both levels built by the make targets on an empty build
folder, at the outline of 53% utilization that the die-area goals hold,
with the flow of commit 681f6cf. Two stages stopped on a fault of the flow
and were run again from the saved stage before them once it was fixed: the
partition's hold stage (commit ef99aa6) and the top's global routing
(commit 681f6cf). Neither level is signed off.
The partition's sign-off (`runs/pae_port_signoff_6.rst`) passes every check
but the clock slew at TT (39 register clock pins up to 68.4 ps against 60),
which stands under its pending row. The top's sign-off (`runs/pae_top_route_8.rst`) fails on setup (-63.7 ps at SS on the core reset into `u_port7`, from a move of the spine registers that left their fanout at the strip, taken out again), on slew (7 pins) and on 14 supply pins of the new clock repeaters left on no net (fixed in the flow, not rebuilt); its IR and DRC checks had not ended when this table was written, so the run has no verdict line.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +44.4 ps at SS; `pae_top` -63.7 ps at SS (the core reset into `u_port7`; run 25: +10.5 ps); over the hierarchy -87.4 ps at SS on the same path | sign-off of runs 26 and 27, `make check-flat-timing` |
| hold slack | not negative | `pae_port` +5.0 ps at FF, +10.9 ps at SS; `pae_top` +4.5 ps at FF (run 25: +1.1 ps), +37.9 ps at SS; over the hierarchy +25.0 ps at SS | sign-off of runs 26 and 27, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 71,457 cells and 2,861 taps, routed | run 26 |
| die area | `pae_port` at most 30,310 um2, `pae_top` at most 280,910 um2 | 30,308.7 um2 (173.232 x 174.960 um); `pae_top` 280,902 um2 (742.068 x 378.540 um) | sign-off of runs 26 and 27 |
| SLVT share | at most 28% of cells | 10.50% in the partition, 12.61% of the top's own cells, 10.66% over the design | runs 26 and 27, `make check-slvt` |
| partition utilization | 53% (band 50% to 53%, specification: Floorplan) | 51.08%, routed | run 26, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 27, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 683.6 ps and 128.1 ps at SS (runs 21 and 25: 649.5 and 101.9 ps); the partitions' registers at 555.5 to 634.2 ps, the top's at 596.1 to 683.6 ps | runs 26 and 27, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` 0.348% (run 26); `pae_top` not read (run 27's IR check had not ended; run 25: VDD 1.596%, VSS 1.443%) | sign-off of runs 26 and 27, `make check-ir-maps` |
| routing | clean | no overflow and no violation after detailed routing at both levels | runs 26 and 27 |
| equivalence, LVS, crossings | pass | pass at both levels | sign-off of runs 26 and 27 |
| DRC | clean | `pae_port` passes (run 26); `pae_top` not read (run 27's DRC had not ended) | sign-off of runs 26 and 27 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains flushed on its routed netlist (run 26); `pae_top` 67 chains, 89,748 flip-flops, with the partitions' netlists (runs 26 and 27) | `make scan-sim-port`, `make scan-sim-top` |
| memory BIST | every SRAM passes, status word 8 | all 40 SRAMs pass on the routed netlists of runs 26 and 27, from a zero and a random start (`runs/bist_netlist_27.txt`; runs 21 and 25 likewise) | `make bist-netlist` |

<img src="runs/pae_top_27_cells.png" width="640" alt="pae_top of run 27, its cells by unit, the clock trunk and the spine registers, drawn by make -f flow/flow.mk top-pictures">

Open items, at the commit of this table:

- `pae_port` misses the clock slew limit at TT on 39 of 10,710 register
  clock pins (up to 68.4 ps against 60, run 26). The tree's leaves of 40
  registers within 80 um, chosen on the placed database for the insertion
  delay (`runs/pae_port_clock_1.rst`) without reading the leaves' slew,
  strung some leaves along a column. Run 21's leaves of 20 to 30 within
  50 um met the limit; the next build takes 40 within 50 um.
- `pae_top` (run 27) misses setup at SS by 63.7 ps on the core reset into
  `u_port7` and `u_port3`. Run 27 placed the spine's configuration and
  reset registers at the spine's centre, but the inverter and buffers of
  their fanout stayed at the strip, so the paths ran out and back. The move
  is out of the flow again (run 25 passed at +10.5 ps without it); a move
  that takes the fanout cone along is the next step, since over the
  hierarchy the core reset was the worst path in run 25 too.
- `pae_top` misses slew on 7 pins at SS: six repeater inputs on signal nets
  that cross partitions on M7 (up to 0.419 ns), which global routing's
  repair now sees (M7 at 0.25 fF/um, as sign-off extracts it among the
  straps) but cannot split, since no cell stands over a partition, and the
  farthest strip tap (0.381 ns) at the end of its repeater's 270 um run.
  The other strip taps, `clkbuf_0_fabric_clk/A` and run 25's capacitance
  miss now pass.
- 14 supply pins of the seven clock repeaters added after the tree were
  left on no net in run 27, since they were held from repair before
  `global_connect`; the flow now connects them first, not yet rebuilt.
- Over the hierarchy (runs 26 and 27) the insertion delay is 683.6 ps and
  the skew 128.1 ps at SS, worse than runs 21 and 25 (649.5 and 101.9 ps):
  the key derivation core's gated branch came about 50 ps after the
  partitions' latest register, where the flow's estimate had it on target,
  and the H-tree's west half 20 ps after its east half, for a cause not yet
  found. Setup over the hierarchy is -87.4 ps on the core reset; hold
  passes (+25.0 ps at SS).
- The partitions' timing views are written by `write_timing_model`, which
  leaves `set_timing_derate` out, so the top's sign-off reads the partition
  boundary with nominal arcs: every partition input reads 19 to 42 ps better
  at SS setup on the views than over the hierarchy, and the flat timing is
  the check that sees the difference (`runs/flat_timing_1.rst`). Views with
  the derate applied, and the stream inputs' budget raised from 500 to
  650 ps with the partition closed again, are the next steps.
- The insertion delay over the hierarchy is the specification's known risk.
  Run 27 is the first of three designed attempts (leaves of 40 registers,
  the top's taps off the middle stage's net, the top's latest register
  balanced to the partitions' latest). Not yet tried: the partition's clock
  gates as one balanced level of its tree, and the trunk's stages set by
  calculation (about 110 to 140 um a stage, the quarter buffers driving the
  partition pins; `runs/pae_top_clock_1.rst`). Sign-off's extraction does
  not model wire width (the same resistance and capacitance at 1, 2, 3 and
  5 widths on three trunk nets), so the trunk's triple width is not
  credited there; the trunk keeps it.
- In `shift` mode the hand-off's standalone SDCs read port hold up to
  18.4 ps better than sign-off, since the kit's Liberty conditions the clock
  gates' GCLK arc on `SE`, which moves the reference register's mean
  arrival; the integration notes tell the chip team to use sign-off's shift
  figures.
- Mutants 19 and 104 of the partition survive; neither changes anything
  reachable after reset (`tb/README.rst`).
- The top's sign-off counts the partitions' power only when the
  partition's sign-off has ended before it starts. `make signoff` runs them
  in that order.
- `make signoff` has not been run whole from one clean checkout: runs 26
  and 27 were built by its make targets on an empty build folder, with two
  stages run again after a fix.

- Changed in the flow after runs 26 and 27 and not yet built through
  sign-off: the partition's leaves of 40 registers within 40 um (probe on
  run 26's placement: clock slew at most 45.6 ps at SS, against 74.4 ps at
  80 um; `runs/pae_port_clock_1.rst`); at the top, buffers where the west
  strip meets the spine for the west-edge ports north of it, chains of
  repeaters of at most 140 um to far clock taps, the spine registers held at
  the spine's centre through global placement, the trunk's quarter buffers
  driving the partition pins directly, and partition views whose input
  constraints come from the derated timer (1,444 raised on run 26). A trial
  of the first two top changes from run 27's floorplan to global routing
  read no slew or capacitance violation and setup -0.1 ps at that stage
  (run 27 there: 5 slew violations, -103.3 ps); the others have not been run
  through placement. The partition build from run 26's placement with the
  new leaves stopped at its route ECO stage (a make target named by a
  relative path), so no partition was routed with them.

## RTL freeze

The RTL is frozen at commit 9c008be. A later RTL change needs a reason from
a report, a review or a failing test. The specification (RTL freeze) lists
each change since then with its reason.

## Tools

The sign-off of this project is the machine's `signoff` command (version
1.6d); only its `SIGNOFF PASS` counts as signed off. The flow needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, and KLayout's Python module
with its Qt bindings and the DejaVu Sans font for the layout pictures.
`make model` needs Debian's `rumur`.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` for both
levels, synthesizes, floorplans and globally places `pae_port` with its scan
chains stitched, holds the placed partition to the floorplan and scan targets
(and shows that check failing on a turned macro, a cut chain and an SDC with
an unmatched port), and runs `signoff run --early` on both levels. Each
level's sign-off run gets 12 cores (`CI_SIGNOFF_CORES`), so that its bench,
coverage and mutant builds run side by side. It passed in 18 minutes on a
clean clone of commit fe8d8fb with an empty HOME, at the lowest priority
while the machine routed the top and signed off the partition.

| target | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench, mutant and coverage checks at both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each, the project's own scripts and the hand-off views (hours) |
| `make signoff-scripts` | the own scripts on the built levels, and each on its bad input |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and the IR maps into `build/handoff`, with a manifest; the sources are set by the `HANDOFF_*` variables (integration notes, Hand-off views) |
| `make handoff-fails` | the hand-off's SDC check and GDS comparison, each on its bad input, and the GDS merge on a top without the partition's layout |
| `make reset-sim` | the four-state reset simulation of the whole top in Icarus |
| `make scan-sim-port`, `make scan-sim-top` | every scan chain flushed on the layout's netlist |
| `make bist-netlist` | the bench's `bist` run on the routed top with the eight routed partitions; its log goes to `build/handoff` |
| `make metrics` | utilization, SLVT share, channels, flat timing, IR maps and the IR table |
| `make clock-stages` | the core clock's path stage by stage at both levels, from sign-off's inputs (a report, not a check) |
| `make ir-table` | the worst static drop of each rail at every partition instance, at the top and at the spine's clock cells, from sign-off's voltage files |
| `make ir-maps` | the IR maps full size into `build/handoff/ir`, and with `IR_TOP_RUN` and `IR_PORT_RUN` small copies in `runs/` |
| `make workload-activity` | the workload run on RTL with the ports traced, and what its peak window holds |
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
| `doc/` | specification, interface manual, integration notes and review table |
