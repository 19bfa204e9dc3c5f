MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-faults model-tools model-check vectors

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# generate, build and run one model: name, deadlock mode, fault number
define model_check
	sed 's/^  FAULT: 0;/  FAULT: $(3);/' model/$(1).m > $(MODEL_DIR)/$(1)_$(3).m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(2) $(MODEL_DIR)/$(1)_$(3).m -o $(MODEL_DIR)/$(1)_$(3).c
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1)_$(3) $(MODEL_DIR)/$(1)_$(3).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_$(3) > $(MODEL_DIR)/$(1)_$(3).log 2>&1; echo $$? > $(MODEL_DIR)/$(1)_$(3).rc
endef

# expect a clean run
define model_pass
	$(call model_check,$(1),$(2),0)
	@if [ "$$(cat $(MODEL_DIR)/$(1)_0.rc)" != 0 ]; then grep -v '^	 thread' $(MODEL_DIR)/$(1)_0.log | tail -60; echo "model: $(1) FAILED"; exit 1; fi
	@grep -A2 'State Space Explored' $(MODEL_DIR)/$(1)_0.log | tail -1 | sed 's/^\s*/model: $(1) passed, /'
endef

# expect a fault to be found with its own message
define model_fault
	$(call model_check,$(1),$(2),$(3))
	@if [ "$$(cat $(MODEL_DIR)/$(1)_$(3).rc)" != 1 ] || ! grep -q '$(4)' $(MODEL_DIR)/$(1)_$(3).log; then echo "model: $(1) fault $(3) not found as '$(4)'"; exit 1; fi
	@echo "model: $(1) fault $(3) found: $(4)"
endef

# The message model ends in states with nothing left to do, so only the
# pipeline model checks deadlock, through its liveness property.
model: model-tools
	$(call model_pass,pae_message,off)
	$(call model_pass,pae_sa_pipeline,stuck)

model-faults: model-tools
	$(call model_fault,pae_message,off,1,genuine message accepted twice)
	$(call model_fault,pae_message,off,2,earlier life accepted)
	$(call model_fault,pae_message,off,3,verdict differs from the ideal receiver)
	$(call model_fault,pae_message,off,4,dispatched under an invalid key reference)
	$(call model_fault,pae_message,off,5,another life of the peer)
	$(call model_fault,pae_sa_pipeline,stuck,1,two accesses to u_replay in one cycle)
	$(call model_fault,pae_sa_pipeline,stuck,2,dispatched before SA_RESET wrote sequence state)
	$(call model_fault,pae_sa_pipeline,stuck,3,liveness property)
	$(call model_fault,pae_sa_pipeline,stuck,4,verdict out of arrival order)

vectors:
	python3 model/gen_vectors.py

# The committed vectors must match their generator.
model-check:
	python3 model/pae_model.py --selftest
	python3 model/pae_model.py --selftest-negative
	python3 model/gen_vectors.py --check
	@mkdir -p $(MODEL_DIR)/cases
	python3 model/gen_vectors.py --out $(MODEL_DIR)/cases > /dev/null
	@for file in $(MODEL_DIR)/cases/*.mem; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@echo "model-check: vectors match their generator"
