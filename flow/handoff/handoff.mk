HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/handoff

# sources: the final databases, the partition's views and sign-off's extraction
HANDOFF ?= build/handoff
HANDOFF_PORT_FLOW ?= build/flow/pae_port
HANDOFF_TOP_FLOW ?= build/flow/pae_top
HANDOFF_PORT_VIEWS ?= $(HANDOFF_PORT_FLOW)/views
HANDOFF_PORT_SIGNOFF ?= build/signoff/pae_port
HANDOFF_TOP_SIGNOFF ?= build/signoff/pae_top
HANDOFF_RUN ?= pae_port and pae_top as last built in build/flow

HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FINAL_pae_port := $(HANDOFF_PORT_FLOW)/results/asap7/pae_port/base
HANDOFF_FINAL_pae_top := $(HANDOFF_TOP_FLOW)/results/asap7/pae_top/base
HANDOFF_SIGNOFF_pae_port := $(HANDOFF_PORT_SIGNOFF)
HANDOFF_SIGNOFF_pae_top := $(HANDOFF_TOP_SIGNOFF)

HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := env -u PAE_SCAN_FREE -u PAE_TIMING_VIEW -u PAE_FLOW_SDC nice openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := env -u PAE_SCAN_FREE -u PAE_TIMING_VIEW -u PAE_FLOW_SDC nice sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PRINT := make -s -f $(FLOW_HOME)/Makefile WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs PORT_VIEWS=$(abspath $(HANDOFF_PORT_VIEWS))

HANDOFF_VIEWS := pae_port.lef pae_port_slow.lib pae_port_typ.lib pae_port_fast.lib
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff handoff-fails

handoff: $(HANDOFF)/manifest.txt
	$(MAKE) ir-maps IR_HANDOFF=$(abspath $(HANDOFF))/ir

# Liberty of each corner as the flow reads it, one "corner file" a line
define handoff_libs
for variable in $(3); do \
  $(HANDOFF_PRINT) DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk print-$$variable | sed "s/^$$variable: *//" | tr ' ' '\n' | grep . | sed "s/^/$(2) /"; \
done
endef

$(HANDOFF_WORK)/pae_port.libs:
	mkdir -p $(@D)
	{ $(call handoff_libs,pae_port,slow,SLOW_LIB_FILES); \
	  $(call handoff_libs,pae_port,typ,TC_NLDM_LIB_FILES SRAM_LIBS); \
	  $(call handoff_libs,pae_port,fast,FAST_LIB_FILES); } > $@.part
	for corner in $(HANDOFF_CORNERS); do grep -q "^$$corner " $@.part || exit 1; done
	mv $@.part $@

$(HANDOFF_WORK)/pae_top.libs: $(HANDOFF)/pae_port.lef
	mkdir -p $(@D)
	{ $(call handoff_libs,pae_top,slow,SLOW_LIB_FILES); \
	  $(call handoff_libs,pae_top,typ,TC_NLDM_LIB_FILES); \
	  echo "typ $(abspath $(HANDOFF_PORT_VIEWS))/pae_port_typ.lib"; \
	  $(call handoff_libs,pae_top,fast,FAST_LIB_FILES); } > $@.part
	for corner in $(HANDOFF_CORNERS); do grep -q "^$$corner " $@.part || exit 1; done
	mv $@.part $@

# The partition's views are those the top was built with, so the two copies
# must agree.
$(HANDOFF)/pae_port.lef: $(addprefix $(HANDOFF_PORT_VIEWS)/,$(HANDOFF_VIEWS))
	mkdir -p $(@D)
	for view in $(HANDOFF_VIEWS); do \
	  cmp $(HANDOFF_PORT_VIEWS)/$$view $(HANDOFF_TOP_FLOW)/views/$$view || { echo "handoff: the top was built on another $$view than $(HANDOFF_PORT_VIEWS)"; exit 1; }; \
	  cp $(HANDOFF_PORT_VIEWS)/$$view $(HANDOFF)/; \
	done

# GDS of both levels, the partition's layout merged into the top's where it is missing
$(HANDOFF_WORK)/gds.txt: $(HANDOFF_FINAL_pae_port)/6_final.gds $(HANDOFF_FINAL_pae_top)/6_final.gds $(HANDOFF_SCRIPTS)/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF_FINAL_pae_port)/6_final.gds $(HANDOFF_FINAL_pae_top)/6_final.gds $(HANDOFF) $@.part
	mv $@.part $@

# Netlist and parasitics of each level. The netlist is written again from the
# final database, since the top's nets that share an instance's name are
# renamed after its 6_final.v is written.
define handoff_level
$(HANDOFF)/$(1).v: $(HANDOFF_FINAL_$(1))/6_final.odb $(HANDOFF_SCRIPTS)/write_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$$< HANDOFF_NETLIST=$$@ $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1).v.log $(HANDOFF_SCRIPTS)/write_netlist.tcl

$(HANDOFF_WORK)/$(1).spef.txt: $(foreach extraction,SS TT FF,$(HANDOFF_SIGNOFF_$(1))/parasitics/$(extraction).spef)
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF)/$(1).spef $(HANDOFF)/$(1)_*.spef
	if cmp -s $$(word 1,$$^) $$(word 2,$$^) && cmp -s $$(word 1,$$^) $$(word 3,$$^); then \
	  cp $$(word 1,$$^) $(HANDOFF)/$(1).spef; \
	  echo "$(1).spef: sign-off's extraction, identical at SS, TT and FF" > $$@; \
	else \
	  for extraction in SS TT FF; do cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$$$$extraction.spef $(HANDOFF)/$(1)_$$$$extraction.spef; done; \
	  echo "$(1)_SS.spef, $(1)_TT.spef, $(1)_FF.spef: sign-off's extraction at each corner" > $$@; \
	fi
endef

# One SDC for each mode and corner: the project SDC counts its port delays
# from the register nearest the mean clock arrival, which is another register
# at SS than at FF, and sign-off reads it one corner a session.
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF_ROOT)/flow/$(1)/$(2).sdc $(HANDOFF_WORK)/$(1).libs $(HANDOFF_WORK)/$(1).spef.txt $(HANDOFF_FINAL_$(1))/6_final.odb $(HANDOFF_SCRIPTS)/write_sdc.tcl
	HANDOFF_CORNER=$(3) HANDOFF_LIBS=$(HANDOFF_WORK)/$(1).libs HANDOFF_ODB=$(HANDOFF_FINAL_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF)/$(1) \
	  HANDOFF_PROJECT_SDC=$$< HANDOFF_OUT_SDC=$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_$(2)_$(3).slack \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log $(HANDOFF_SCRIPTS)/write_sdc.tcl
	mv $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc $$@

$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc_check: $(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1).v $(HANDOFF_SCRIPTS)/check_sdc.tcl
	HANDOFF_CORNER=$(3) HANDOFF_LIBS=$(HANDOFF_WORK)/$(1).libs HANDOFF_NETLIST=$(HANDOFF)/$(1).v HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$(HANDOFF)/$(1) \
	  HANDOFF_SDC=$$< HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_$(2)_$(3).slack \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/check_sdc.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	grep '^sdc_check' $$@.log
	! grep -E '^(Warning|Error)' $$@.log
	grep -q '^sdc_check: PASS' $$@.log
	grep '^sdc_check: .* ps' $$@.log > $$@
endef

$(foreach level,pae_port pae_top,$(eval $(call handoff_level,$(level))))
$(foreach level,pae_port pae_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# The top's timing model and abstract, one corner a session, from that
# corner's written SDC without its driving cells
$(HANDOFF_WORK)/pae_top_%.model.sdc: $(HANDOFF)/pae_top_func_%.sdc
	grep -v '^set_driving_cell' $< > $@.part
	! grep -q driving_cell $@.part
	grep -q '^create_clock' $@.part
	mv $@.part $@

$(HANDOFF)/pae_top_%.lib: $(HANDOFF_WORK)/pae_top_%.model.sdc $(HANDOFF_WORK)/pae_top.libs $(HANDOFF_WORK)/pae_top.spef.txt $(HANDOFF_SCRIPTS)/top_views.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS=$(HANDOFF_WORK)/pae_top.libs HANDOFF_ODB=$(HANDOFF_FINAL_pae_top)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/pae_top \
	  HANDOFF_MODEL_SDC=$< HANDOFF_OUT=$(HANDOFF) $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/pae_top_$*.lib.log $(HANDOFF_SCRIPTS)/top_views.tcl
	test -s $@

$(HANDOFF)/pae_top.lef: $(HANDOFF)/pae_top_slow.lib
	test -s $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/pae_top_$(corner).model.sdc)

HANDOFF_CHECKS := $(foreach level,pae_port pae_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)_$(mode)_$(corner).sdc_check)))
HANDOFF_FILES := $(HANDOFF)/pae_port.lef $(HANDOFF)/pae_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pae_top_$(corner).lib) \
  $(HANDOFF)/pae_port.v $(HANDOFF)/pae_top.v $(HANDOFF_WORK)/pae_port.spef.txt $(HANDOFF_WORK)/pae_top.spef.txt $(HANDOFF_WORK)/gds.txt $(HANDOFF_CHECKS)

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_SCRIPTS)/manifest.py
	HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_COMMIT="$$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with uncommitted changes')" \
	  HANDOFF_PORT_FINAL=$(HANDOFF_FINAL_pae_port) HANDOFF_TOP_FINAL=$(HANDOFF_FINAL_pae_top) HANDOFF_PORT_VIEWS=$(HANDOFF_PORT_VIEWS) \
	  HANDOFF_PORT_SIGNOFF=$(HANDOFF_PORT_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	  python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF) $@.part
	mv $@.part $@
	cat $@

# The SDC check on a written SDC without its derates, and the GDS comparison
# on a partition with one shape taken out: both must fail, and for that reason.
# A top without the partition's layout must get it merged in.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-fails: $(HANDOFF)/pae_port_func_slow.sdc $(HANDOFF)/pae_port.v $(HANDOFF_WORK)/gds.txt
	mkdir -p $(HANDOFF_BAD)
	sed -f $(HANDOFF_ROOT)/tests/cases/handoff_sdc_no_derate.sed $(HANDOFF)/pae_port_func_slow.sdc > $(HANDOFF_BAD)/pae_port_func_slow.sdc
	! cmp -s $(HANDOFF)/pae_port_func_slow.sdc $(HANDOFF_BAD)/pae_port_func_slow.sdc
	! HANDOFF_CORNER=slow HANDOFF_LIBS=$(HANDOFF_WORK)/pae_port.libs HANDOFF_NETLIST=$(HANDOFF)/pae_port.v HANDOFF_DESIGN=pae_port HANDOFF_SPEF=$(HANDOFF)/pae_port \
	  HANDOFF_SDC=$(HANDOFF_BAD)/pae_port_func_slow.sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/pae_port_func_slow.slack \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/check_sdc.tcl > $(HANDOFF_BAD)/sdc_check.log 2>&1
	grep '^sdc_check' $(HANDOFF_BAD)/sdc_check.log
	grep -q '^sdc_check: FAIL' $(HANDOFF_BAD)/sdc_check.log
	mkdir -p $(HANDOFF_BAD)/gds
	$(PYTHON_EXE) $(HANDOFF_ROOT)/tests/cases/handoff_gds_variants.py changed-partition $(HANDOFF)/pae_port.gds $(HANDOFF_BAD)/pae_port_changed.gds
	! $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF_BAD)/pae_port_changed.gds $(HANDOFF)/pae_top.gds $(HANDOFF_BAD)/gds $(HANDOFF_BAD)/gds.txt 2> $(HANDOFF_BAD)/gds.log
	cat $(HANDOFF_BAD)/gds.log
	grep -q 'differs from' $(HANDOFF_BAD)/gds.log
	$(PYTHON_EXE) $(HANDOFF_ROOT)/tests/cases/handoff_gds_variants.py empty-top $(HANDOFF)/pae_top.gds $(HANDOFF_BAD)/pae_top_empty.gds
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds.py $(HANDOFF)/pae_port.gds $(HANDOFF_BAD)/pae_top_empty.gds $(HANDOFF_BAD)/gds $(HANDOFF_BAD)/gds_merged.txt
	grep -q 'merged in from' $(HANDOFF_BAD)/gds_merged.txt
