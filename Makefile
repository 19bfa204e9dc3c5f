SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4

.PHONY: all ci test test-port test-top model ci-all

all: ci

# sign-off's lock, design and bench checks at both levels
test: test-port test-top

test-port:
	signoff run signoff/pae_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/pae_port.test

test-top:
	signoff run signoff/pae_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/pae_top.test

model:
	$(MAKE) -f model/model.mk model

-include flow/flow.mk

# the benches and the flow run side by side
ci-all: test-port test-top ci-flow ci-top-early

ci:
	$(MAKE) -j 4 ci-all
