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
testbench run that printed them. The design of run 37 is the RTL of the
specification (RTL freeze) at both levels. Its partition is run 35
(`runs/pae_port_signoff_8.rst`) with one more threshold-voltage stage on the
window in which the top delivers `txo_ready`, and its top is run 36, built
on run 35's views and finished again on run 37's (`runs/pae_top_route_11.rst`).
Both levels passed their sign-off on the files of commit 70eef2a
(`SIGNOFF PASS pae_port`, `SIGNOFF PASS pae_top`), and `runs/signoff.csv`
holds the recorded figures of both runs. The design is not signed off as a
whole: over the hierarchy the core clock's insertion delay and skew are
missed (open items below, and `signoff/pending`), and run 37 was not made
by one `make signoff` from a clean checkout.

The flow at this commit also changes the delay chains of four of the top's
register branches before global routing (`flow/pae_top/clock_balance.txt`).
Its build, run 38 (`runs/pae_top_route_12.rst`), gives the same partition,
signed off again (`SIGNOFF PASS pae_port`), and a top whose core clock over
the hierarchy reads 650.2 ps of insertion delay and 88.4 ps of skew at SS.
That top is not signed off: one pin misses the slew limit, and its full
`signoff run` had not ended. Rows below give run 37 unless they name run 38.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +10.9 ps at SS; `pae_top` +13.7 ps at SS (`p4_txo_ready` into `u_port4`); over the hierarchy +10.9 ps at SS, the partitions' own worst path, and +21.5 ps at `txo_ready` | sign-off of run 37 at both levels, `make check-flat-timing` (`runs/flat_timing_4.rst`) |
| hold slack | not negative | `pae_port` +5.8 ps at FF; `pae_top` +2.0 ps at FF (`p6_txo_ready` into `u_port6`); over the hierarchy +25.4 ps at SS and +2.7 ps at FF | sign-off of run 37, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 97.50 cycles with both streams, 97.67 with transmit alone, 98.00 with receive alone | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 228 cycles (worst framing, frame ending with the message); 233 to 238 cycles, over the limit, with 116 to 172 bytes after the message | bench `latency` |
| tag latency, three-block message | at most 230 cycles | 297 cycles (worst framing), missed | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | `pae_top` lines 100% (1,538 of 1,538) and branches 100% (781 of 781); `pae_port` lines 100% (1,227 of 1,227) and branches 100% (631 of 631), where the sign-off of run 37, on the testbench before the `latency` run's two held-result sequences, read 99.84% of branches | `pae_top` sign-off of run 37; `pae_port` `signoff run --only lock,design,bench,mutants,coverage` at commit a4bb466 |
| partition instances | about 26,000 | 73,471 cells and 2,861 taps, routed | run 37, `make check-utilization` |
| die area | `pae_port` at most 30,310 um2, `pae_top` at most 280,910 um2 | 30,308.7 um2 (173.232 x 174.960 um); `pae_top` 280,902 um2 (742.068 x 378.540 um) | sign-off of run 37 |
| SLVT share | at most 28% of cells | 10.13% in the partition (7,441 of 73,471), 11.19% of the top's own cells (4,955 of 44,274), 10.20% over the design | run 37, `make check-slvt` |
| partition utilization | 53% (band 50% to 53%, specification: Floorplan) | 52.17%, routed | run 37, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 37, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | run 37: 689.9 ps and 130.8 ps at SS, missed; 495.9 ps and 103.8 ps at FF, the skew missed; the partitions' registers at 559.1 to 642.5 ps at SS, the top's at 568.1 to 689.9 ps (latest `u_handshake/core_data1[2]`). Run 38: 650.2 ps at SS, missed, and 88.4 ps of skew; 485.8 ps and 76.4 ps at FF, met | runs 37 and 38, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.335%, VSS 0.317%; `pae_top` VDD 1.43%, VSS 1.62% at peak load; over both levels at 1.25 times peak load at most 2.21% (VDD, `u_port4`) and 2.42% (VSS, `u_port5`) | sign-off of run 37, `make check-ir-maps` |
| routing | clean | no overflow and no violation after detailed routing at both levels | runs 35 and 36 |
| equivalence, LVS, crossings | pass | pass at both levels, the top's crossing check on the declaration of the key phase status pair included | sign-off of run 37 |
| DRC | clean | passes at both levels | sign-off of run 37 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains of 1,392 to 1,393 flip-flops; `pae_top` 67 chains of 818 to 1,630, 93,214 flip-flops, with the partitions' netlists | `make scan-sim-port`, `make scan-sim-top` on run 37 |
| memory BIST | every SRAM passes, status word 8 | all 40 SRAMs pass on the routed netlists of run 37, from a zero and a random start (`runs/bist_netlist_37.txt`; runs 21, 25, 27 and 33 likewise) | `make bist-netlist` |

<img src="runs/pae_top_37_cells.png" width="640" alt="pae_top of run 37, its cells by unit, the clock trunk and the spine registers, drawn by make -f flow/flow.mk top-pictures">

Open items, at the commit of this table:

- Over the hierarchy the insertion delay of run 37, the signed-off
  layout, is 689.9 ps and the skew 130.8 ps at SS, against 595 and 100, and
  at FF the skew is 103.8 ps, between the key derivation core's `digest`
  registers (392.1 ps) and the scheduler's time registers (495.9 ps). Run
  38, with the top's branches balanced on run 37's extracted arrivals,
  reads 650.2 ps and 88.4 ps at SS and 485.8 and 76.4 ps at FF, so only
  its insertion delay at SS is missed; its latest
  register at SS is the key derivation core's `window[8][12]`, on the
  gated branch that the balance lengthened. The insertion delay is the
  specification's known risk. Three designed attempts were built, each
  with its run and record: the top's registers balanced to the
  partitions' latest arrival (run 27, `runs/pae_top_route_8.rst`: 683.6 and
  128.1 ps with run 26); the tap repeaters on the trunk's rule (run 31,
  `runs/pae_top_route_10.rst`: about 613 and 78 ps over the hierarchy by
  estimate, but the flow-control inputs' hold fell to -25.9 ps, so it was
  not kept); and the partition's tree designed as balanced levels (run 34,
  `runs/pae_port_clock_2.rst`: the insertion delay unchanged, since the
  top's strip taps set it; not signed off). The trunk's stages set by
  calculation were not built: the estimate from the kit's wire and cell
  figures puts the best trunk of this length at 290 to 320 ps to the pins
  before the branch loads, against 341.9 ps built in run 33
  (`runs/pae_top_clock_1.rst`). Sign-off's extraction does not model wire
  width, so the trunk's triple width is not credited there; the trunk keeps
  it.
- Run 38's top misses the slew limit of 320 ps at one pin, the port buffer
  of `scan_out[55]` at the west edge (382.5 ps at SS), which about 180 um of
  wire in the west strip reaches from one `BUFx4f`; the routed ECO's
  threshold-voltage swap does not mend it. Its full `signoff run` had not
  ended (its equivalence, LVS, crossing and slack checks had passed), so
  its DRC, IR drop, power, SLVT share, scan and BIST runs and hand-off
  views are not read; those of the table are run 37's.
- `make clock-stages` stopped on run 38 in the partition's table
  (`invalid command name "NULL"`, `scripts/clock_stages.tcl` line 358) after
  writing the top's SS table; the top's FF table was written by the script
  run alone, and the cause is not found.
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
- `txo_ready` is the narrowest input of the partition. The top delivers it
  about 82 ps later at SS and 23 ps earlier at FF than the partition's
  stream budget, so the partition's stage `5_ready` times it in that wider
  window (`flow/pae_port/ready_eco.sdc`), and the top's sign-off keeps 13.7
  ps of setup and 2.0 ps of hold there (run 37; run 38's top reads +24.1
  and +1.5 ps in sign-off's timing checks). A change to the top's clock tree or
  to the hold feedback moves that window and needs the stage's window set
  again.
- The partitions' views take their input constraints from the derated
  timer with a sharp edge at the pin, and their outputs keep the single
  clock-to-output table that `write_timing_model` writes from the slowest
  path. On run 37 the top's sign-off reads `txo_ready` 7.8 ps worse for
  setup and 0.7 ps worse for hold than the flat timing, but a view can
  also read better than the hierarchy, so the flat timing is the check of
  both. Views written with `PAE_VIEW_INPUT_SLEW=80` time
  setup at that slew (`make view-input-slew`); the flow still writes its
  views with a sharp edge.
- In `shift` mode the hand-off's standalone SDCs read port hold up to
  12.2 ps better than sign-off (run 37), since the kit's Liberty conditions the clock
  gates' GCLK arc on `SE`, which moves the reference register's mean
  arrival; the integration notes tell the chip team to use sign-off's shift
  figures.
- The partition's mutant check catches 29 of 30 (19 of 20 in control
  logic) at commit a4bb466; the sign-off of run 37, on the testbench
  before the `latency` run's two held-result sequences, caught 28 of 30.
  The receive parking register's `CLAIMED` state is never reached, so its
  mutant (`pae_dispatch` line 677) cannot be caught at the ports, and the
  transmit parser's idle term changes nothing reachable (`tb/README.rst`).
- CI on a clean clone took 23 minutes at commit 14ac819, over the 20
  minutes it aims at. The bench, coverage and mutant builds of both levels
  take most of it.
- The top's sign-off counts the partitions' power only when the
  partition's sign-off has ended before it starts. `make signoff` runs them
  in that order.
- `make signoff` has not been run whole from one clean checkout. Run 38
  built both levels from an empty build folder by the make targets that it
  calls (`port-final`, `port-views`, `top-final`, `top-net-names`) and
  signed off the partition, and the top's sign-off had not ended.
- The top's hold feedback list (`flow/pae_top/hold_feedback.txt`) is
  written from a routed top (run 30) and read by the next build's global
  route, where run 36 placed its 32 delay cells. A build whose routing
  differs may need it written again (`runs/pae_top_route_10.rst`).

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
coverage and mutant builds run side by side. It passed in 23 minutes on a
clean clone of commit 14ac819 with an empty HOME, at the lowest priority,
beside the hand-off of run 37.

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
