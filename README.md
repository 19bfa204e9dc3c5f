# rombowline-pae

rombowline-pae computes and checks IEEE 1588 AUTHENTICATION TLV integrity
check values (HMAC-SHA256, truncated to 128 bits) for eight switch ports, in
ASAP7 at 850 MHz. Each port has a hardened partition, `pae_port`, which tags
transmit frames and verifies receive frames at one two-block message every
100 cycles. The top level, `pae_top`, holds the AHB-Lite register block, the
key derivation core, the distribution of keys and table writes to the
partitions, and the scheduler that switches keys at a programmed PTP time.

<img src="runs/pae_port_35_cells.png" width="480" alt="pae_port of run 35, placement by unit">

The design is described in `doc/`: the specification, the interface manual,
which gives every port, register and ordering rule, the integration notes for
the chip that carries the block, and the design review table.

## Targets and results

Figures are from the runs named, as in `runs/README.rst` (flow) or by the
testbench run that printed them. The RTL was mended after the layouts of
runs 28 and 33 (specification, RTL freeze): a port's two streams no longer
stop each other through the hash cores' result slots, each stream has a
parking register that keeps one stream alone at full rate, the status pair
of key phase and `tx_old_phase` stays coherent across its crossing, `START`
and the key switch update the status copy of the phase at the partitions'
edge, and the partitions' handshakes are held off from the first cycle of
reset. Run 35 is `pae_port` on this RTL, built whole from an empty build
folder at commit 2d636a6 (`runs/pae_port_signoff_8.rst`), and it passed
its sign-off (`SIGNOFF PASS pae_port`). The top has not been built on the mended RTL, so the
figures of `pae_top` and over the hierarchy below are those of run 33 with
run 28 (`runs/pae_top_route_10.rst`, `runs/flat_timing_3.rst`), whose RTL
is that of commit 0ddcbe5. Run 33 and run 28 each passed their own level's
sign-off (`SIGNOFF PASS`), and over the hierarchy they missed setup by
0.9 ps at SS and the core clock's insertion delay and skew at SS (open
items below, and `signoff/pending`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +10.9 ps at SS (run 35; run 28: +40.6 ps); `pae_top` +14.8 ps at SS (run 29: +34.4 ps); over the hierarchy -0.9 ps at SS on `p0_txo_ready` into `u_port0` (runs 28 and 29: +28.1 ps), where the top's sign-off on the partition's view reads +14.8 ps | sign-off of runs 35 and 33, `make check-flat-timing` (`runs/flat_timing_3.rst`) |
| hold slack | not negative | `pae_port` +5.8 ps at FF (run 35; run 28: +3.1 ps); `pae_top` +1.95 ps at FF (run 29: -8.0 ps on 20 endpoints); over the hierarchy +23.8 ps at SS, +2.0 ps at FF (runs 28 and 29: -6.6 ps) | sign-off of runs 28 and 33, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 97.50 cycles with both streams, 97.67 with transmit alone, 98.00 with receive alone | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 228 cycles (worst framing, frame ending with the message); 233 to 238 cycles, over the limit, with 116 to 172 bytes after the message | bench `latency` |
| tag latency, three-block message | at most 230 cycles | 297 cycles (worst framing), missed | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | lines 100% at both levels; branches 99.84% in `pae_port` (`pae_dispatch` line 647, a finished receive result moved to the parking register, not reached) and 100% at the top | `make test` at commit 0d2db0c |
| partition instances | about 26,000 | 73,471 cells and 2,861 taps, routed | run 35, `make check-utilization` |
| die area | `pae_port` at most 30,310 um2, `pae_top` at most 280,910 um2 | 30,308.7 um2 (173.232 x 174.960 um); `pae_top` 280,902 um2 (742.068 x 378.540 um) | sign-off of runs 35 and 33 |
| SLVT share | at most 28% of cells | 10.50% in the partition, 12.62% of the top's own cells, 10.65% over the design | runs 28 and 33, `make check-slvt` |
| partition utilization | 53% (band 50% to 53%, specification: Floorplan) | 52.17%, routed | run 35, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 33, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 667.8 ps and 119.7 ps at SS, 479.3 and 81.5 ps at FF; the partitions' registers at 548.1 to 625.4 ps at SS, the top's at 572.5 to 667.8 ps (latest `u_handshake/core_data1[12]`); with run 34's designed partition tree in run 33's top, the partitions' registers at 547.0 to 600.9 ps and 667.8 and 120.8 ps over the hierarchy | runs 28 and 33, run 34 in run 33, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.335%, VSS 0.317% (run 35); `pae_top` VDD 1.42%, VSS 1.60% at peak load (run 33, as in run 29) | sign-off of runs 28 and 33 |
| routing | clean | no overflow and no violation after detailed routing at both levels | runs 35 and 33 |
| equivalence, LVS, crossings | pass | pass at both levels; the top's crossing declaration of the mended status pair is not yet checked on a layout | sign-off of runs 35 and 33 |
| DRC | clean | `pae_port` passes (run 35); `pae_top` passes (run 33) | sign-off of runs 35 and 33 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains of 1,392 to 1,393 flip-flops flushed on its routed netlist (run 35); `pae_top` 67 chains, 89,748 flip-flops, with the partitions' netlists (runs 28 and 33) | `make scan-sim-port`, `make scan-sim-top` |
| memory BIST | every SRAM passes, status word 8 | all 40 SRAMs pass on the routed netlists of runs 28 and 33, from a zero and a random start (`runs/bist_netlist_33.txt`; runs 21, 25 and 27 likewise) | `make bist-netlist` |

<img src="runs/pae_top_33_cells.png" width="640" alt="pae_top of run 33, its cells by unit, the clock trunk and the spine registers, drawn by make -f flow/flow.mk top-pictures">

Open items, at the commit of this table:

- The top has not been built on the mended RTL. Its layout, its
  sign-off (the crossing check of the key phase status declaration
  included, which runs only on a layout), the flat timing over both levels,
  the BIST on the routed netlists and the hand-off wait for a run of the
  top on run 35's views. Until then the top's figures are those of run 33,
  whose RTL (commit 0ddcbe5) has the four faults that the mends remove.
- Run 35's routed setup slack in the partition is 10.9 ps at SS (run 28:
  40.6 ps), so the stream input budgets that the top's flat timing leaned
  on have less room than in runs 28 and 33.
- Two-block messages in frames with bytes after the message take 233 to
  238 cycles (bench `latency`), over the requirement's 230, and
  three-block messages 297 cycles, also over it.
- The bench's frame model and the reference model give other outcomes than
  the RTL for three framings that no run sends: a frame that ends in bytes
  4 to 7 of the UDP header (models `NOT_PTP`, RTL `MALFORMED`), an IPv6
  header whose version field is not 6 (models refuse it, the RTL does not
  check it), and the short form at `messageLength` - 26 with bit 1 of
  `secParamIndicator` set (models `NO_AUTH`, RTL `NO_SEQ`). No run sends a
  `sop` beat while a too-long frame is discarded either. The interface
  manual states the RTL's behaviour for each.
- Over the hierarchy (runs 28 and 33, RTL of 0ddcbe5) setup misses by 0.9 ps at SS on
  the flow-control inputs of `u_port0` (`p0_txo_ready` into
  `u_txo_emit/skid[1][75]`; `u_port1`, `u_port4` and `u_port5` within a
  picosecond), which the top's sign-off on the partition's view reads at
  +14.8 ps. The view's input constraints are scalars timed with a sharp
  edge at the pin, and the hold feedback's delay cell drives the pin with a
  73.5 ps edge at SS, which costs 18.5 ps inside the partition
  (`make view-input-slew`, `runs/flat_timing_3.rst`). Views written with
  `PAE_VIEW_INPUT_SLEW=80` time setup at that slew and carry it as each
  input's `max_transition`; with them, sign-off of run 33 reads what the
  flat timing reads (-4.7 ps on the same four inputs, and seven partition
  pins over 80 ps of slew). No top has been built on them, so the flow
  still writes its views with a sharp edge.
- Over the hierarchy the insertion delay is 667.8 ps and the skew 119.7 ps
  at SS (runs 28 and 33; runs 28 and 29: 666.2 and 121.3 ps), against 595
  and 100; at FF 479.3 and 81.5 ps pass. The latest register is the top's
  `u_handshake/core_data1[12]` in the west strip, 42.4 ps after the
  partitions' latest. The insertion delay is the specification's known
  risk. Three designed attempts were built, each with its run and record:
  the top's registers balanced to the partitions' latest arrival (run 27,
  `runs/pae_top_route_8.rst`: 683.6 and 128.1 ps with run 26); the tap
  repeaters on the trunk's rule (run 31, `runs/pae_top_route_10.rst`: the
  top's registers 547.7 to 608.8 ps and the partition pins 344.9 to
  364.0 ps at SS in the top's extraction, about 613 and 78 ps over the
  hierarchy by estimate, but the flow-control inputs' hold fell to
  -25.9 ps, so it was not kept); and the partition's tree designed as
  balanced levels with the clock gates as one (run 34,
  `runs/pae_port_clock_2.rst`: the partitions' registers 547.0 to
  600.9 ps over the hierarchy for 548.1 to 625.4 ps, the insertion delay
  unchanged at 667.8 ps, since the top's strip taps set it; not signed off,
  two scan inputs miss hold by up to 9.8 ps). The best figure is run 31's
  estimate, which still misses by about 18 ps. The trunk's stages set by
  calculation were not built: the estimate from the kit's wire and cell
  figures puts the best trunk of this length at 290 to 320 ps to the pins
  before the branch loads, flat between 6 and 8 stages, against 341.9 ps
  built (`runs/pae_top_clock_1.rst`), 20 to 50 ps off every register, the
  strip's included. Sign-off's extraction does not model wire
  width (the same resistance and capacitance at 1, 2, 3 and 5 widths on
  three trunk nets), so the trunk's triple width is not credited there; the
  trunk keeps it.
- The partitions' views take their input constraints from the derated
  timer, but their outputs keep the single clock-to-output table that
  `write_timing_model` writes from the slowest path, so hold on an output
  whose registers differ in depth reads better on the view than over the
  hierarchy; the flat timing is the check of it.
- In `shift` mode the hand-off's standalone SDCs read port hold up to
  18.4 ps better than sign-off, since the kit's Liberty conditions the clock
  gates' GCLK arc on `SE`, which moves the reference register's mean
  arrival; the integration notes tell the chip team to use sign-off's shift
  figures.
- Sign-off of run 35 caught 28 of 30 mutants of the partition (its bench
  before the held-results check of the latency run was added). The
  transmit grant mutant (`pae_dispatch` line 264) is caught by that check
  on a mutated copy, and no draw has run since. The receive parking
  register's `CLAIMED` state is never reached, so its mutant (line 677)
  cannot be caught at the ports, and the transmit parser's idle term
  changes nothing reachable (`tb/README.rst`). Line 647 (a finished
  receive result moved to the parking register) is not reached by any run.
- The top's sign-off counts the partitions' power only when the
  partition's sign-off has ended before it starts. `make signoff` runs them
  in that order.
- `make signoff` has not been run whole from one clean checkout. Run 35
  built the partition by `make -f flow/flow.mk port-final` from an empty
  build folder, and run 33 restarted from run 29's clock tree by the redo
  targets.
- The top's hold feedback list (`flow/pae_top/hold_feedback.txt`) is
  written from a routed top (run 30) and read by the next build's global
  route; a build whose routing differs may need it written again
  (`runs/pae_top_route_10.rst`).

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
