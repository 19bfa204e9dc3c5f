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

Figures are from the runs of the commit that carries this table. Runs are
named as in `runs/README.rst` (flow) or by the testbench run that printed
them. Nothing is signed off yet: the design has been placed, not routed.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, placed setup slack at SS | 850 MHz, no worse than -59 ps at this stage | `pae_port` +65.8 ps, `pae_top` +9.2 ps | runs 5 and 4 (placement, ideal clocks) |
| message interval at full load | at most 100 cycles | 95.41 cycles | bench `workload` |
| tag latency, two-block message | at most 230 cycles | 225 cycles (worst framing) | bench `latency` |
| three-block message | two-block figure + 65 | 288 cycles | bench `latency` |
| key switch to new key | at most 5 cycles | 4 cycles, same cycle at all eight ports | bench `workload`, `keys` |
| partition instances | about 26,000 | 67,145 placed (2.6 times) | run 5 |
| top instances | about 14,000 | 32,160 placed | run 4 |
| `HASH_CORES` | 1 to 3, nearest 26,000 with throughput | 2 | first synthesis |
| SLVT share | at most 28% of cells | 9.4% | run 5 |
| partition utilization | 53% | 50% after placement | run 5 |
| plain channels | at most 12 um | 8.016 um | run 4 |
| insertion delay, skew | 595 ps, 100 ps | not built yet (no clock tree) | |
| static IR drop | 3% at 1.25 times peak load | not run | |
| DRC, LVS, routing | clean | not run | |

Open items, at the commit of this table:

- The partitions and the top are 2.6 and 2.3 times their planned instance
  counts; every unit is larger than planned (specification, section Sizing).
  The synthesized netlists (70,410 and about 27,000 cells) stay within 1.5
  times the locked `cells` figures (52,000 and 28,000) that sign-off's size
  check allows.
- Clock trees, routing, GDS, scan stitching, the full `signoff run` and the
  project's own sign-off scripts (flat timing, IR maps, scan shift) are not
  done. Placement holds 160 hold misses into the SRAM inputs (worst -4.9 ps),
  left to the clock tree and hold repair.
- The top's placed figures (run 4) come from the partition views of an
  earlier partition run and from the top RTL before the compression core's
  load path changed. Placing it on run 5's views (run 6) diverged in global
  placement and is not diagnosed yet.

## Tools

The sign-off of this project is the machine's `signoff` command (version
1.6d); only its `SIGNOFF PASS` counts as signed off. The flow needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog and KLayout's Python module for
the layout pictures. `make model` needs Debian's `rumur`.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` for both levels, synthesizes,
floorplans and globally places `pae_port`, holds the placed partition to the
floorplan and scan targets, and runs `signoff run --early` on both levels. It
took 25 minutes on a clean checkout of commit 73ce0b7, over the 20 minutes
aimed at; the top's mutants are the longest part.

| target | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench and mutant checks at both levels |
| `make model` | the Murphi protocol models (outside CI) |
| `make -f flow/flow.mk port-place` | `pae_port` through detailed placement |
| `make -f flow/flow.mk top-place` | `pae_top` through detailed placement |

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
