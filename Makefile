SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4

.PHONY: all ci test test-port test-top model ci-all signoff signoff-port signoff-top signoff-scripts handoff

all: ci

# sign-off's lock, design and bench checks at both levels
test: test-port test-top

test-port:
	signoff run signoff/pae_port.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/pae_port.test

test-top:
	signoff run signoff/pae_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/pae_top.test

model:
	$(MAKE) -f model/model.mk model

-include flow/flow.mk
-include scripts/scripts.mk
-include tb/sim.mk

# the benches and the flow run side by side
ci-all: test-port test-top ci-flow ci-top-early

ci:
	$(MAKE) -j 4 ci-all

# Full build from a clean checkout to GDS at both levels, sign-off of each
# level, and the project's own scripts. It takes hours and runs outside CI.
HANDOFF := build/handoff
PORT_BASE := build/flow/pae_port/results/asap7/pae_port/base
TOP_BASE := build/flow/pae_top/results/asap7/pae_top/base

signoff-port:
	$(MAKE) -f flow/flow.mk port-final
	signoff run signoff/pae_port.toml -j $(SIGNOFF_CORES) --out build/signoff/pae_port

signoff-top: signoff-port
	$(MAKE) -f flow/flow.mk port-views top-final top-net-names
	signoff run signoff/pae_top.toml -j $(SIGNOFF_CORES) --out build/signoff/pae_top

signoff: signoff-top
	$(MAKE) -k signoff-scripts
	$(MAKE) handoff

# the project's own checks on the built levels, and each one failing on its bad input
signoff-scripts: metrics metrics-fails reset-sim reset-sim-fails scan-sim-port scan-sim-port-fails scan-sim-top bist-netlist bist-netlist-fails

# views for the integration of the block
handoff:
	mkdir -p $(HANDOFF)
	cp $(PORT_BASE)/6_final.gds $(HANDOFF)/pae_port.gds
	cp $(PORT_BASE)/6_final.v $(HANDOFF)/pae_port.v
	cp $(PORT_BASE)/6_final.spef $(HANDOFF)/pae_port.spef
	cp build/flow/pae_port/views/pae_port.lef build/flow/pae_port/views/pae_port_*.lib $(HANDOFF)/
	cp flow/pae_port/func.sdc $(HANDOFF)/pae_port.func.sdc
	cp flow/pae_port/shift.sdc $(HANDOFF)/pae_port.shift.sdc
	cp $(TOP_BASE)/6_final.gds $(HANDOFF)/pae_top.gds
	cp $(TOP_BASE)/6_final.v $(HANDOFF)/pae_top.v
	cp $(TOP_BASE)/6_final.spef $(HANDOFF)/pae_top.spef
	cp flow/pae_top/func.sdc $(HANDOFF)/pae_top.func.sdc
	cp flow/pae_top/shift.sdc $(HANDOFF)/pae_top.shift.sdc
	ls -l $(HANDOFF)
