FLOW_HOME ?= /opt/orfs/flow
PAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(PAE_ROOT)/build/flow

# Runs use a fixed thread count, so that they repeat exactly.
FLOW_THREADS := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow's makefile is not safe under parallel make, so it runs serially
# inside a parallel CI make.
ORFS := nice make -j 1 -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
OPENROAD := nice openroad -no_init -threads $(FLOW_THREADS)

PORT_WORK := $(FLOW_BUILD)/pae_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/pae_port/base
PORT_ORFS := $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_port/config.mk WORK_HOME=$(PORT_WORK)

.PHONY: port-clock-arrivals port-pictures port-picture-routed port-eco port-stage-timing port-cts port-route port-final port-redo-cts port-redo-route port-redo-final port-views port-picture ci-port-early ci-flow port-synth port-floorplan port-place port-redo-floorplan port-redo-place port-check ci-port-place port-cores check-floorplan-fails check-scan-fails check-constraints-fails

# partition
port-synth:
	$(PORT_ORFS) synth

$(PORT_WORK)/floorplan/size.mk: $(PORT_RESULTS)/1_synth.odb $(PAE_ROOT)/flow/floorplan.py
	$(OPENROAD) -python -exit $(PAE_ROOT)/flow/floorplan.py $< $(PORT_WORK)/floorplan

port-floorplan: port-synth
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(PORT_WORK)/floorplan/size.mk
	$(PORT_ORFS) floorplan

port-place: port-floorplan
	$(PORT_ORFS) place

PORT_LIBS = $(shell $(PORT_ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
CONSTRAINT_FAULTS := not found|Warning: There (is|are)

PORT_PLACED ?= 3_place.odb
PORT_GRID_CHECK ?=

port-check:
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_GRID="$(PORT_GRID_CHECK)" CHECK_LIBS="$(PORT_LIBS)" SDC=$(PAE_ROOT)/flow/pae_port/$$mode.sdc ODB=$(PORT_RESULTS)/$(PORT_PLACED) \
	    $(OPENROAD) -exit -log $(PORT_WORK)/check_$$mode.log $(PAE_ROOT)/flow/tcl/check_constraints.tcl || exit 1; \
	  if grep -v STA-1212 $(PORT_WORK)/check_$$mode.log | grep -i -E "$(CONSTRAINT_FAULTS)"; then \
	    echo "check: $$mode constraints are incomplete"; exit 1; \
	  fi; \
	done
	$(OPENROAD) -python -exit $(PAE_ROOT)/scripts/check_floorplan.py pae_port $(PORT_RESULTS)/$(PORT_PLACED) $(PAE_ROOT)/flow/pae_port/config.mk

# restart from a stage without checking what it depends on
port-redo-floorplan:
	$(PORT_ORFS) do-floorplan

port-redo-place:
	$(PORT_ORFS) do-place

# CI stops after global placement, which it runs without the timing and
# routability passes and without reports, to stay within its time.
ci-port-place: port-floorplan
	$(PORT_ORFS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 $(PORT_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk port-check PORT_PLACED=3_3_place_gp.odb PORT_GRID_CHECK=-floorplanning

# clock tree, routing and the final database with its GDS and SPEF
port-cts: port-place
	$(PORT_ORFS) cts

port-route: port-cts
	$(PORT_ORFS) route

# scan port buffers on a routed database that lacks them (see the script)
$(PORT_RESULTS)/5_eco.done: $(PORT_RESULTS)/5_3_fillcell.odb $(PAE_ROOT)/flow/tcl/scan_port_eco.tcl $(PAE_ROOT)/flow/tcl/scan_ports.tcl
	$(PORT_ORFS) RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/scan_port_eco.tcl RUN_LOG_NAME_STEM=5_eco run
	touch $@

# hold repair on the routed database, from its own extraction (see the script)
$(PORT_RESULTS)/5_hold.done: $(PORT_RESULTS)/5_eco.done $(PAE_ROOT)/flow/tcl/hold_eco.tcl
	$(PORT_ORFS) PAE_ECO_VIA_RESISTANCE=1 RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/hold_eco.tcl RUN_LOG_NAME_STEM=5_hold_eco run
	$(PORT_ORFS) PAE_HOLD_ECO_APPLY=1 RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/hold_eco.tcl RUN_LOG_NAME_STEM=5_hold_eco_apply run
	touch $@

# slew repair on the routed database by threshold voltage, held to 300 ps
# where the Liberty allows 320 (see the script): a clean build of run 18's
# flow had 11 pins up to 330.3 ps at sign-off
$(PORT_RESULTS)/5_drv.done: $(PORT_RESULTS)/5_hold.done $(PAE_ROOT)/flow/tcl/drv_eco.tcl
	$(PORT_ORFS) PAE_ECO_SDC=$(PAE_ROOT)/flow/pae_port/func.sdc PAE_ECO_SETUP=10 PAE_ECO_HOLD_MARGIN=5 PAE_ECO_SLEW_LIMIT=300 PAE_ECO_VIA_RESISTANCE=1 \
	  RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/drv_eco.tcl RUN_LOG_NAME_STEM=5_drv_eco run
	$(PORT_ORFS) PAE_ECO_APPLY=1 RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/drv_eco.tcl RUN_LOG_NAME_STEM=5_drv_eco_apply run
	touch $@

# the same stage on txo_ready's window as the top delivers it (see the SDC)
$(PORT_RESULTS)/5_ready.done: $(PORT_RESULTS)/5_drv.done $(PAE_ROOT)/flow/tcl/drv_eco.tcl $(PAE_ROOT)/flow/pae_port/ready_eco.sdc
	$(PORT_ORFS) PAE_ECO_SDC=$(PAE_ROOT)/flow/pae_port/ready_eco.sdc PAE_ECO_SETUP=10 PAE_ECO_HOLD_MARGIN=5 PAE_ECO_SETUP_TARGET=5 PAE_ECO_SLEW_LIMIT=300 \
	  PAE_ECO_VIA_RESISTANCE=1 RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/drv_eco.tcl RUN_LOG_NAME_STEM=5_ready_eco run
	$(PORT_ORFS) PAE_ECO_APPLY=1 RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/drv_eco.tcl RUN_LOG_NAME_STEM=5_ready_eco_apply run
	touch $@

port-eco: port-route
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(PORT_RESULTS)/5_eco.done
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(PORT_RESULTS)/5_hold.done
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(PORT_RESULTS)/5_drv.done
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(PORT_RESULTS)/5_ready.done

port-final: port-eco
	$(PORT_ORFS) finish

port-redo-cts:
	$(PORT_ORFS) do-cts

port-redo-route:
	$(PORT_ORFS) do-route

port-redo-final:
	$(PORT_ORFS) do-finish do-gds

# timing views and abstract of the routed partition, one corner a session
PORT_VIEWS := $(PORT_WORK)/views

$(PORT_VIEWS)/pae_port.lef: $(PORT_RESULTS)/6_final.odb $(PAE_ROOT)/flow/tcl/port_views.tcl $(PAE_ROOT)/flow/pae_port/func.sdc
	for corner in slow typ fast; do \
	  $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_port/config.mk WORK_HOME=$(PORT_WORK)/views_run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)' \
	    PORT_VIEW_ODB=$< PORT_VIEW_SPEF=$(PORT_RESULTS)/6_final.spef PORT_VIEW_SDC=$(PAE_ROOT)/flow/pae_port/func.sdc PORT_VIEWS=$(PORT_VIEWS) \
	    RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/port_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

port-views: $(PORT_VIEWS)/pae_port.lef

# worst paths of a saved stage, e.g. STAGE=4_cts STAGE_ARGS=STAGE_TREE=1
STAGE ?= 3_place
STAGE_ARGS ?=

port-stage-timing:
	$(PORT_ORFS) STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc $(STAGE_ARGS) RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/stage_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) run

# clock arrival and slew at every register and SRAM clock pin of a saved
# stage, at SS and then TT, e.g. STAGE=4_cts
port-clock-arrivals:
	$(PORT_ORFS) STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_$(STAGE)_slow run
	$(PORT_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)' STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc \
	  RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_$(STAGE)_typ run

# picture of the placed partition for the run records
PYTHON_EXE ?= /opt/eda/bin/python

port-picture:
	ODB=$(PORT_RESULTS)/3_place.odb DEF=$(PORT_WORK)/3_place.def $(OPENROAD) -exit $(PAE_ROOT)/flow/tcl/write_def.tcl
	$(PYTHON_EXE) $(PAE_ROOT)/flow/picture.py $(PORT_WORK)/3_place.def $(PAE_ROOT)/runs/pae_port_place.png

# picture of the routed partition, wires included
port-picture-routed:
	PICTURE_ROUTING=1 $(PYTHON_EXE) $(PAE_ROOT)/flow/picture.py $(PORT_RESULTS)/6_final.def $(PAE_ROOT)/runs/pae_port_route.png

# placement by unit and the clock tree of the routed partition, in runs/
# under the number of the run that built the database
PORT_PICTURE_ODB ?= $(PORT_RESULTS)/6_final.odb
PORT_PICTURE_RUN ?=

port-pictures:
	@test -n "$(PORT_PICTURE_RUN)" || { echo "port-pictures: set PORT_PICTURE_RUN to the run that built $(PORT_PICTURE_ODB)"; exit 1; }
	for kind in cells clock; do \
	  PICTURE_KIND=$$kind PICTURE_ODB=$(PORT_PICTURE_ODB) PICTURE_RUN=$(PORT_PICTURE_RUN) \
	    PICTURE_PNG=$(PAE_ROOT)/runs/pae_port_$(PORT_PICTURE_RUN)_$$kind.png $(OPENROAD) -python -exit $(PAE_ROOT)/flow/pae_port/picture.py || exit 1; \
	done

# continuous integration
ci-port-early:
	signoff run signoff/pae_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb --out build/signoff/pae_port.early

ci-flow: ci-port-place
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk ci-port-early
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk check-floorplan-fails check-scan-fails check-constraints-fails PORT_PLACED=3_3_place_gp.odb

# cells per unit at each HASH_CORES, synthesis only
port-cores:
	for cores in 1 2 3; do \
	  $(PORT_ORFS) FLOW_VARIANT=cores$$cores VERILOG_TOP_PARAMS="HASH_CORES $$cores" synth || exit 1; \
	done

# the floorplan check on a placed database with one macro turned, which must fail
check-floorplan-fails:
	mkdir -p $(PORT_WORK)/bad
	ODB=$(PORT_RESULTS)/$(PORT_PLACED) OUT=$(PORT_WORK)/bad/3_place.odb \
	  $(OPENROAD) -exit $(PAE_ROOT)/tests/cases/floorplan_turned_macro.tcl
	! $(OPENROAD) -python -exit $(PAE_ROOT)/scripts/check_floorplan.py pae_port $(PORT_WORK)/bad/3_place.odb $(PAE_ROOT)/flow/pae_port/config.mk

# the floorplan check on a placed database with a chain cut short, which must fail
check-scan-fails:
	mkdir -p $(PORT_WORK)/bad
	ODB=$(PORT_RESULTS)/$(PORT_PLACED) OUT=$(PORT_WORK)/bad/3_place_cut.odb CHAINS=$(PORT_WORK)/scan_chains.txt \
	  $(OPENROAD) -exit $(PAE_ROOT)/tests/cases/scan_cut_chain.tcl
	! $(OPENROAD) -python -exit $(PAE_ROOT)/scripts/check_floorplan.py pae_port $(PORT_WORK)/bad/3_place_cut.odb $(PAE_ROOT)/flow/pae_port/config.mk

# the constraint check on an SDC that names a missing port, which must fail
check-constraints-fails:
	CHECK_MODE=func CHECK_GRID=-floorplanning CHECK_LIBS="$(PORT_LIBS)" SDC=$(PAE_ROOT)/tests/cases/constraints_unmatched.sdc \
	  ODB=$(PORT_RESULTS)/$(PORT_PLACED) $(OPENROAD) -exit -log $(PORT_WORK)/check_bad.log $(PAE_ROOT)/flow/tcl/check_constraints.tcl
	grep -v STA-1212 $(PORT_WORK)/check_bad.log | grep -i -E "$(CONSTRAINT_FAULTS)"

# top, built on the partition above
-include $(PAE_ROOT)/flow/pae_top/top.mk
