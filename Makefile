SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci test model signoff-port signoff-top early clean

all: ci

# quick checks of the sources, run by CI
test:
	signoff run signoff/pae_port.toml --only lock,design,bench
	signoff run signoff/pae_top.toml --only lock,design,bench

model:
	$(MAKE) -f model/model.mk model

-include flow/flow.mk

ci: test ci-flow
