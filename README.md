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
testbench run that printed them. Runs 21 and 22 are both levels built by
the make targets from a clean checkout on an empty build folder. The
partition of run 21 (`runs/pae_port_signoff_5.rst`) is signed off:
`signoff run` ended in `SIGNOFF PASS pae_port`, with every check passed.
The top of run 25 (`runs/pae_top_route_7.rst`, on run 21's partition) is
not signed off: its sign-off ends in `SIGNOFF OPEN pae_top` (28 passed;
open: electrical), on slew (6 pins at SS) and capacitance (1 pin), each under
its pending row. Setup (+10.5 ps at SS), hold (+1.1 ps at FF), the supply
drop (VDD 1.60%), DRC, LVS and the rest pass. Over the hierarchy hold at SS,
skew at FF and the insertion delay at FF pass; setup at SS, hold at FF, skew
at SS and the insertion delay at SS do not.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup slack | 850 MHz | `pae_port` +57.7 ps at SS; `pae_top` +10.5 ps at SS (p3_txo_ready into u_port3); over the hierarchy -6.2 ps at SS (the core reset into a clock gate's enable in u_port7) | sign-off of runs 21 and 25, `make check-flat-timing` |
| hold slack | not negative | `pae_port` +0.50 ps at FF; `pae_top` +1.1 ps at FF, +34.7 ps at SS; over the hierarchy +1.7 ps at SS and -3.4 ps at FF (scan_in[65] into the top's first chain flip-flop) | sign-off of runs 21 and 25, `make check-flat-timing` |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make test` |
| partition instances | about 26,000 | 75,743 cells and 2,901 taps, routed | run 21 |
| SLVT share | at most 28% of cells | 10.63% in the partition, 13.20% of the top's own cells, 10.80% over the design | runs 21 and 25, `make check-slvt` |
| partition utilization | 53% | 51.10%, routed | run 21, `make check-utilization` |
| plain channels | at most 12 um | 8.016 um | run 25, `make check-channels` |
| insertion delay, skew | 595 ps, 100 ps over the hierarchy | 649.5 ps and 101.9 ps at SS, 476.0 ps and 82.8 ps at FF (run 22: 659.4 and 86.0 ps at SS, 501.9 and 111.3 ps at FF) | runs 21 and 25, `make check-flat-timing` |
| static IR drop | 3% at 1.25 times peak load over both levels (2% top, 0.4% partition at peak) | `pae_port` VDD 0.343%, VSS 0.333%; `pae_top` VDD 1.596%, VSS 1.443% (run 22: VDD 2.351%; first figures at the top in run 14: VDD 3.185%, VSS 1.747%); both levels at 1.25 times up to 2.423% (`u_port5`, VDD) | sign-off of runs 21 and 25, `make check-ir-maps` |
| routing | clean | clean at both levels | runs 21 and 25 |
| equivalence, LVS, crossings | pass | pass at both levels | sign-off of runs 21 and 25 |
| DRC | clean | passes at both levels (`pae_top` on 593 of 2,964 windows, `pae_port` on 65 of 324) | sign-off of runs 21 and 25 |
| reset simulation | no unknown control output | 98 outputs known | `make reset-sim` |
| scan shift | every chain | `pae_port` 8 chains flushed on its routed netlist; `pae_top` 67 chains, 89,748 flip-flops, with the partitions' netlists | runs 21 and 25, `make scan-sim-port`, `make scan-sim-top` |
| memory BIST on the final netlist | every SRAM passes | all 40 SRAMs pass March C- (status word 8 reads 0x00000001 in every partition), from a zero and a random start | runs 25 and 21, `make bist-netlist` |

<img src="runs/pae_top_ir_vdd.png" width="480" alt="VDD drop of pae_top in run 25, drawn by make check-ir-maps">

Open items, at the commit of this table:

- The top misses slew on 6 pins at SS (run 25; 13 in run 22). Four are the
  inputs of the strip's clock taps (0.337 to 0.394 ns): since run 25 the
  top's taps hang on the output of `clock_trunk_middle`, and the tree
  builder set the strip's taps by their registers in the west strip, up to
  about 330 um of wire from that net. The next step is a tap on the trunk
  with its delay chain spread along the run to its registers, as repeaters.
  One is a scan-input net that crosses `u_port0` on M7 from the north port
  band to the spine (0.413 ns): nets from the west edge's upper half to the
  spine still take the band and cross a partition or a channel, where no
  cell can repeat them; a buffer at the corner of the west strip and the
  spine, set before the design repair, would route them along the spine.
  The last is `clkbuf_0_fabric_clk/A` behind its port (0.326 ns). One pin
  is over its capacitance limit (`u_ahb_regs/_5389_/Y`, 26.1 fF against
  23.04), an SLVT cell that the routed stage cannot strengthen.
- Over the hierarchy (`make check-flat-timing`, runs 21 and 25) setup
  misses by 6.2 ps at SS on the core reset into a clock gate's enable in
  `u_port7` (the partition's view reads that pin within its limit), hold by
  3.4 ps at FF on `scan_in[65]` into the top's first chain flip-flop (+13.8
  ps in sign-off of the top alone), skew at SS by 1.9 ps (101.9 ps) and the
  insertion delay at SS (649.5 ps against 595). With the taps on the late
  trunk net the top's registers track the partitions' from SS to FF: skew
  at FF fell from 111.3 to 82.8 ps. The insertion delay limit cannot be met
  with the clock entering at the southwest corner (specification, Clock
  plan): the trunk is about 847 um to every partition pin.
- The top's hold margin at FF is +1.1 ps, and its setup margin at SS +10.5
  ps on the flow-control inputs (`p3_txo_ready`), whose window between the
  partitions' hold at FF and setup at SS is narrow.
- Runs 23 to 25 restarted from saved stages (`runs/pae_top_route_7.rst`);
  `make signoff` on a clean checkout has not rebuilt the top since these
  flow changes. The route ECO (`flow/pae_top/route_eco.tcl`) stays outside
  the default flow: on a copy of run 23 its detailed route stayed at 20 M2
  spacing violations for two iterations and was stopped.
- The key derivation core keeps constant logic across its SHA-256 core's
  module boundary, which the hierarchical synthesis does not simplify: an
  OR3 with two inputs tied high drove 18 loads at 0.414 ns of slew in run
  19, since the design repair leaves constant nets alone; the flow sizes
  such drivers up after global routing.
- The partition's hold margin is +0.50 ps at FF, with no margin for any
  later change.
- Mutants 19 and 104 of the partition survive; neither changes anything
  reachable after reset (`tb/README.rst`).
- The top's `6_final.v` as the flow writes it holds 26 nets of the clock
  trunk with the names of their driving instances (run 25), which Verilog
  does not allow; `top-net-names` renames them in the database and writes
  the netlist again.
- The top's sign-off counts the partitions' power only when the
  partition's sign-off has ended before it starts; started earlier, its IR
  and power checks read the top's own cells alone (6.64 mW, run 22's first
  try). `make signoff` runs them in that order.
- CI took 24 minutes on a clean clone of commit 2fc02ce with an empty HOME,
  over the 20 minutes aimed at, while a partition was routed on the machine.
  The sign-off runs, at -j 12, ended after 15 minutes (`pae_port`) and 21
  (`pae_top`), against 22 and 25 at -j 4 on commit 6695787. The flow ran
  under nice and was the last to end: synthesis took 7 minutes and global
  placement 8, against 2 and 1 on commit 6695787. The sign-off runs now run
  under nice as well, which no CI run has measured yet.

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
