SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4

.PHONY: all ci test test-port test-top model ci-all signoff signoff-port signoff-top signoff-scripts

all: ci

# Sign-off's lock, design and bench checks at both levels. They run under
# nice like the flow, since at normal priority their builds and runs took the
# cores from the flow's synthesis and placement in CI.
test: test-port test-top

test-port:
	nice signoff run signoff/pae_port.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/pae_port.test

test-top:
	nice signoff run signoff/pae_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/pae_top.test

model:
	$(MAKE) -f model/model.mk model

-include flow/flow.mk
-include scripts/scripts.mk
-include tb/sim.mk
include flow/handoff/handoff.mk

# the benches and the flow run side by side
ci-all: test-top test-port ci-flow ci-top-early

# Sign-off holds four cores for each Verilator build of the bench, though the
# build spends most of its time compiling one large file. At -j 4 the bench,
# coverage and mutant builds of a level ran one after another and took most of
# CI's time, so CI gives each level enough cores to build all three at once.
CI_SIGNOFF_CORES ?= 12

ci:
	$(MAKE) -j 4 ci-all SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

# Full build from a clean checkout to GDS at both levels, sign-off of each
# level, and the project's own scripts. It takes hours and runs outside CI.
# The partition's sign-off runs beside the top's build; the top's sign-off
# waits for it, since its levels and power checks read the partition's run.
.PHONY: port-built top-built
port-built:
	$(MAKE) -j 1 -f flow/flow.mk port-final

signoff-port: port-built
	signoff run signoff/pae_port.toml -j $(SIGNOFF_CORES) --out build/signoff/pae_port

# Each goal gets a make of its own at -j 1: under the -j 2 of signoff, one
# make with all three started the top before the views that it reads were
# written, and stopped with no rule for them.
top-built: port-built
	$(MAKE) -j 1 -f flow/flow.mk port-views
	$(MAKE) -j 1 -f flow/flow.mk top-final
	$(MAKE) -j 1 -f flow/flow.mk top-net-names

signoff-top: signoff-port top-built
	signoff run signoff/pae_top.toml -j $(SIGNOFF_CORES) --out build/signoff/pae_top

signoff:
	$(MAKE) -j 2 signoff-top
	$(MAKE) -k signoff-scripts
	$(MAKE) handoff

# the project's own checks on the built levels, and each one failing on its bad input
signoff-scripts: metrics metrics-fails reset-sim reset-sim-fails scan-sim-port scan-sim-port-fails scan-sim-top \
	workload-activity workload-activity-fails bist-netlist bist-netlist-fails
