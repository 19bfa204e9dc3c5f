SHELL := /bin/bash
SCRIPTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# inputs: the flow's routed databases and sign-off's outputs
METRICS_PORT_ODB ?= $(SCRIPTS_ROOT)/build/flow/pae_port/results/asap7/pae_port/base/6_final.odb
METRICS_TOP_ODB ?= $(SCRIPTS_ROOT)/build/flow/pae_top/results/asap7/pae_top/base/6_final.odb
METRICS_PORT_SIGNOFF ?= $(SCRIPTS_ROOT)/build/signoff/pae_port
METRICS_TOP_SIGNOFF ?= $(SCRIPTS_ROOT)/build/signoff/pae_top
METRICS ?= $(SCRIPTS_ROOT)/build/metrics
METRICS_CASES := $(METRICS)/cases

METRICS_PLATFORM ?= /opt/orfs/flow/platforms/asap7
METRICS_LIBERTY ?= $(METRICS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
METRICS_THREADS ?= 2
METRICS_OPENROAD := nice openroad -no_init -no_splash -threads $(METRICS_THREADS)
METRICS_STA := nice sta -no_init -no_splash -threads $(METRICS_THREADS)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

.PHONY: metrics metrics-fails check-utilization check-slvt check-channels check-flat-timing check-ir-maps clock-stages \
	check-utilization-fails check-slvt-fails check-channels-fails check-flat-timing-fails check-ir-maps-fails \
	ir-table ir-table-fails ir-maps

metrics: check-utilization check-slvt check-channels check-flat-timing check-ir-maps ir-table

metrics-fails: check-utilization-fails check-slvt-fails check-channels-fails check-flat-timing-fails check-ir-maps-fails ir-table-fails

# partition utilization
check-utilization:
	mkdir -p $(METRICS)
	set -o pipefail; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/utilization.py $(METRICS_PORT_ODB) | tee $(METRICS)/utilization.log

check-utilization-fails:
	mkdir -p $(METRICS_CASES)
	ODB=$(METRICS_PORT_ODB) OUT=$(METRICS_CASES)/utilization_extra_srams.odb \
	  $(METRICS_OPENROAD) -exit $(SCRIPTS_ROOT)/tests/cases/utilization_extra_srams.tcl
	status=0; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/utilization.py $(METRICS_CASES)/utilization_extra_srams.odb \
	  > $(METRICS_CASES)/utilization.log || status=$$?; cat $(METRICS_CASES)/utilization.log; \
	  test $$status -eq 1 && grep -q "^utilization: FAIL, pae_port at .* is above 53%" $(METRICS_CASES)/utilization.log
	ODB=$(METRICS_PORT_ODB) OUT=$(METRICS_CASES)/utilization_no_cores.odb \
	  $(METRICS_OPENROAD) -exit $(SCRIPTS_ROOT)/tests/cases/utilization_no_cores.tcl
	status=0; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/utilization.py $(METRICS_CASES)/utilization_no_cores.odb \
	  > $(METRICS_CASES)/utilization_low.log || status=$$?; cat $(METRICS_CASES)/utilization_low.log; \
	  test $$status -eq 1 && grep -q "^utilization: FAIL, pae_port at .* is below 50%" $(METRICS_CASES)/utilization_low.log

# SLVT share at each level and over the design
check-slvt:
	mkdir -p $(METRICS)
	set -o pipefail; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/slvt_share.py $(METRICS_PORT_ODB) $(METRICS_TOP_ODB) | tee $(METRICS)/slvt_share.log

check-slvt-fails:
	mkdir -p $(METRICS_CASES)
	ODB=$(METRICS_PORT_ODB) OUT=$(METRICS_CASES)/slvt_share_swapped.odb \
	  $(METRICS_OPENROAD) -exit $(SCRIPTS_ROOT)/tests/cases/slvt_share_swapped.tcl
	status=0; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/slvt_share.py $(METRICS_CASES)/slvt_share_swapped.odb $(METRICS_TOP_ODB) \
	  > $(METRICS_CASES)/slvt_share.log || status=$$?; cat $(METRICS_CASES)/slvt_share.log; \
	  test $$status -eq 1 && grep -q "^slvt_share: FAIL" $(METRICS_CASES)/slvt_share.log

# plain channels between the partitions
check-channels:
	mkdir -p $(METRICS)
	set -o pipefail; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/channels.py $(METRICS_TOP_ODB) | tee $(METRICS)/channels.log

check-channels-fails:
	mkdir -p $(METRICS_CASES)
	ODB=$(METRICS_TOP_ODB) OUT=$(METRICS_CASES)/channels_wide.odb \
	  $(METRICS_OPENROAD) -exit $(SCRIPTS_ROOT)/tests/cases/channels_wide.tcl
	status=0; $(METRICS_OPENROAD) -python -exit $(SCRIPTS_ROOT)/scripts/channels.py $(METRICS_CASES)/channels_wide.odb \
	  > $(METRICS_CASES)/channels.log || status=$$?; cat $(METRICS_CASES)/channels.log; \
	  test $$status -eq 1 && grep -q "^channels: FAIL, .*u_port0 between columns 13.016 um" $(METRICS_CASES)/channels.log

# flat timing over both levels, one sta session for each mode and corner
check-flat-timing:
	mkdir -p $(METRICS)/flat_timing
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ROOT=$(SCRIPTS_ROOT) FLAT_PORT=$(METRICS_PORT_SIGNOFF) FLAT_TOP=$(METRICS_TOP_SIGNOFF) \
	      FLAT_WORK=$(METRICS)/flat_timing/$${mode}_$$corner PLATFORM_DIR=$(METRICS_PLATFORM) \
	      $(METRICS_STA) -exit $(SCRIPTS_ROOT)/scripts/flat_timing.tcl > $(METRICS)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^flat_timing:" $(METRICS)/flat_timing/$${mode}_$$corner.log || tail -5 $(METRICS)/flat_timing/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# the top's core_clk net loaded with 1 pF, timed at SS in func only
check-flat-timing-fails:
	mkdir -p $(METRICS_CASES)/flat_timing_top/layout $(METRICS_CASES)/flat_timing_top/parasitics
	ln -sf $(METRICS_TOP_SIGNOFF)/layout/final.v $(METRICS_CASES)/flat_timing_top/layout/final.v
	python3 $(SCRIPTS_ROOT)/tests/cases/flat_timing_loaded_clock.py $(METRICS_TOP_SIGNOFF)/parasitics/SS.spef \
	  $(METRICS_CASES)/flat_timing_top/parasitics/SS.spef
	status=0; FLAT_MODE=func FLAT_CORNER=SS FLAT_ROOT=$(SCRIPTS_ROOT) FLAT_PORT=$(METRICS_PORT_SIGNOFF) FLAT_TOP=$(METRICS_CASES)/flat_timing_top \
	  FLAT_WORK=$(METRICS_CASES)/flat_timing PLATFORM_DIR=$(METRICS_PLATFORM) \
	  $(METRICS_STA) -exit $(SCRIPTS_ROOT)/scripts/flat_timing.tcl > $(METRICS_CASES)/flat_timing.log 2>&1 || status=$$?; \
	  grep "^flat_timing:" $(METRICS_CASES)/flat_timing.log; \
	  test $$status -eq 1 && grep -q "^flat_timing: func SS: core_clk insertion delay .* MISSED" $(METRICS_CASES)/flat_timing.log

# IR maps of both levels and the drop through the hierarchy
IR_MAPS = python3 $(SCRIPTS_ROOT)/scripts/ir_maps.py --liberty $(METRICS_LIBERTY) \
	--port-limits $(SCRIPTS_ROOT)/signoff/pae_port.limits.toml --top-limits $(SCRIPTS_ROOT)/signoff/pae_top.limits.toml

check-ir-maps:
	mkdir -p $(METRICS)/ir
	set -o pipefail; $(IR_MAPS) --port $(METRICS_PORT_SIGNOFF) --top $(METRICS_TOP_SIGNOFF) --maps $(METRICS)/ir | tee $(METRICS)/ir/ir_maps.log

check-ir-maps-fails:
	mkdir -p $(METRICS_CASES)/ir_maps_port/ir
	ln -sfn $(METRICS_PORT_SIGNOFF)/layout $(METRICS_CASES)/ir_maps_port/layout
	python3 $(SCRIPTS_ROOT)/tests/cases/ir_maps_weak_grid.py $(METRICS_PORT_SIGNOFF)/ir $(METRICS_CASES)/ir_maps_port/ir
	status=0; $(IR_MAPS) --port $(METRICS_CASES)/ir_maps_port --top $(METRICS_TOP_SIGNOFF) --maps $(METRICS_CASES)/ir_maps \
	  > $(METRICS_CASES)/ir_maps.log || status=$$?; cat $(METRICS_CASES)/ir_maps.log; \
	  test $$status -eq 1 && grep -q "^ir_maps: FAIL" $(METRICS_CASES)/ir_maps.log

# core_clk stage by stage on sign-off's own inputs, the top first, since its
# last trunk buffer then drives the partition's clock pin
STAGES_CORNERS ?= SS FF

clock-stages:
	mkdir -p $(METRICS)/clock_stages
	set -e; for corner in $(STAGES_CORNERS); do \
	  STAGES_SIGNOFF=$(METRICS_TOP_SIGNOFF) STAGES_MODE=func STAGES_CORNER=$$corner \
	    STAGES_OUT=$(METRICS)/clock_stages/pae_top_func_$$corner.tsv \
	    $(METRICS_OPENROAD) -exit $(SCRIPTS_ROOT)/scripts/clock_stages.tcl > $(METRICS)/clock_stages/pae_top_func_$$corner.log 2>&1 \
	    || { tail -3 $(METRICS)/clock_stages/pae_top_func_$$corner.log; exit 1; }; \
	  grep "^clock_stages:" $(METRICS)/clock_stages/pae_top_func_$$corner.log; \
	  STAGES_SIGNOFF=$(METRICS_PORT_SIGNOFF) STAGES_MODE=func STAGES_CORNER=$$corner \
	    STAGES_ABOVE=$(METRICS)/clock_stages/pae_top_func_$$corner.tsv STAGES_OUT=$(METRICS)/clock_stages/pae_port_func_$$corner.tsv \
	    $(METRICS_OPENROAD) -exit $(SCRIPTS_ROOT)/scripts/clock_stages.tcl > $(METRICS)/clock_stages/pae_port_func_$$corner.log 2>&1 \
	    || { tail -3 $(METRICS)/clock_stages/pae_port_func_$$corner.log; exit 1; }; \
	  grep "^clock_stages:" $(METRICS)/clock_stages/pae_port_func_$$corner.log; \
	done

# the same maps full size for the hand-off, and with IR_TOP_RUN and IR_PORT_RUN small copies in runs/ named after them
IR_HANDOFF ?= $(SCRIPTS_ROOT)/build/handoff/ir
IR_TOP_RUN ?=
IR_PORT_RUN ?=
IR_COPIES = $(if $(IR_TOP_RUN)$(IR_PORT_RUN),--copies $(SCRIPTS_ROOT)/runs --top-run "$(IR_TOP_RUN)" --port-run "$(IR_PORT_RUN)")

ir-maps:
	mkdir -p $(IR_HANDOFF)
	set -o pipefail; $(IR_MAPS) --port $(METRICS_PORT_SIGNOFF) --top $(METRICS_TOP_SIGNOFF) --maps $(IR_HANDOFF) $(IR_COPIES) \
	  | tee $(IR_HANDOFF)/ir_maps.log

# worst drop of each rail at each partition instance, at the top and at the spine's clock cells
IR_TABLE = python3 $(SCRIPTS_ROOT)/scripts/ir_table.py --liberty $(METRICS_LIBERTY) \
	--port-limits $(SCRIPTS_ROOT)/signoff/pae_port.limits.toml --top-limits $(SCRIPTS_ROOT)/signoff/pae_top.limits.toml

IR_TABLE_OUT ?= $(METRICS)/ir/ir_table.rst

ir-table:
	mkdir -p $(METRICS)/ir
	set -o pipefail; $(IR_TABLE) --port $(METRICS_PORT_SIGNOFF) --top $(METRICS_TOP_SIGNOFF) --out $(IR_TABLE_OUT) \
	  | tee $(METRICS)/ir/ir_table.log

# a voltage file cut short in a line, and a missing one
ir-table-fails:
	mkdir -p $(METRICS_CASES)/ir_table
	python3 $(SCRIPTS_ROOT)/tests/cases/ir_table_damaged.py $(METRICS_TOP_SIGNOFF) $(METRICS_PORT_SIGNOFF) $(METRICS_CASES)/ir_table
	status=0; $(IR_TABLE) --port $(METRICS_PORT_SIGNOFF) --top $(METRICS_CASES)/ir_table/cut_top --out $(METRICS_CASES)/ir_table/cut.rst \
	  > $(METRICS_CASES)/ir_table/cut.log || status=$$?; cat $(METRICS_CASES)/ir_table/cut.log; \
	  test $$status -eq 2 && grep -q "^ir_table: cannot run, .*cut_top/ir/VDD.voltage.csv line 5000 cannot be read" $(METRICS_CASES)/ir_table/cut.log
	status=0; $(IR_TABLE) --port $(METRICS_CASES)/ir_table/no_vss_port --top $(METRICS_TOP_SIGNOFF) --out $(METRICS_CASES)/ir_table/no_vss.rst \
	  > $(METRICS_CASES)/ir_table/no_vss.log || status=$$?; cat $(METRICS_CASES)/ir_table/no_vss.log; \
	  test $$status -eq 2 && grep -q "^ir_table: cannot run, .*no_vss_port/ir/VSS.voltage.csv cannot be read" $(METRICS_CASES)/ir_table/no_vss.log

# the partition's setup slack on one input against the slew at its pin, alone
# with sign-off's extraction (runs/flat_timing_3.rst); not a check
VIEW_SLEW_PORT ?= txo_ready
VIEW_SLEW_PIN ?= u_txo_emit/skid[1][75]$$_DFFE_PP_/D
view-input-slew:
	mkdir -p $(METRICS)/view_input_slew
	cd $(METRICS)/view_input_slew && VIEW_SLEW_PORT='$(VIEW_SLEW_PORT)' VIEW_SLEW_PIN='$(VIEW_SLEW_PIN)' VIEW_SLEW_SIGNOFF=$(METRICS_PORT_SIGNOFF) \
	  VIEW_SLEW_ROOT=$(SCRIPTS_ROOT) PLATFORM_DIR=$(METRICS_PLATFORM) $(METRICS_STA) -exit $(SCRIPTS_ROOT)/scripts/view_input_slew.tcl
