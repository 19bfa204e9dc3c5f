TOP_WORK ?= $(FLOW_BUILD)/pae_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pae_top/base
TOP_VIEWS ?= $(TOP_WORK)/views
TOP_FLOORPLAN ?= $(TOP_WORK)/floorplan
TOP_ORFS := $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_top/config.mk WORK_HOME=$(TOP_WORK) \
  TOP_BUILD=$(TOP_WORK) PORT_VIEWS=$(TOP_VIEWS) FLOORPLAN_DIR=$(TOP_FLOORPLAN)

# views of the routed partition, as its own flow writes them
PORT_VIEW_SOURCE ?= $(PORT_WORK)/views

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-timing top-picture top-pictures top-sources top-early
.PHONY: top-redo-floorplan top-redo-place top-redo-cts top-redo-route top-redo-final top-placed-views top-grt top-redo-grt top-eco top-redo-eco top-redo-drt top-hold-feedback

PORT_VIEW_FILES := pae_port.lef pae_port_slow.lib pae_port_typ.lib pae_port_fast.lib

$(TOP_VIEWS)/pae_port.lef: $(addprefix $(PORT_VIEW_SOURCE)/,$(PORT_VIEW_FILES))
	mkdir -p $(TOP_VIEWS)
	cp $^ $(TOP_VIEWS)/

top-views: $(TOP_VIEWS)/pae_port.lef

# views from the placed partition, one corner a session, for a top that starts early
top-placed-views: $(PORT_RESULTS)/3_place.odb $(PAE_ROOT)/flow/pae_top/port_views.tcl $(PAE_ROOT)/flow/pae_port/func.sdc
	for corner in slow typ fast; do \
	  $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_port/config.mk WORK_HOME=$(TOP_WORK)/views_run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)' \
	    PORT_VIEW_ODB=$< PORT_VIEW_SDC=$(PAE_ROOT)/flow/pae_port/func.sdc PORT_VIEWS=$(TOP_VIEWS) \
	    RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/port_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

$(TOP_FLOORPLAN)/size.mk: $(TOP_VIEWS)/pae_port.lef $(PAE_ROOT)/flow/pae_top/floorplan.py
	python3 $(PAE_ROOT)/flow/pae_top/floorplan.py $< $(TOP_FLOORPLAN)

top-synth: $(TOP_FLOORPLAN)/size.mk
	$(TOP_ORFS) synth

top-floorplan: $(TOP_FLOORPLAN)/size.mk
	$(TOP_ORFS) floorplan

top-place: $(TOP_FLOORPLAN)/size.mk
	$(TOP_ORFS) place

# clock tree, routing, and the final database with its GDS and SPEF
top-cts: top-place
	$(TOP_ORFS) cts

# global routing alone, to judge congestion ahead of the detailed route
top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-cts
	$(TOP_ORFS) route

# slew, capacitance, hold and setup repair on the routed top by threshold voltage,
# from its own extraction (see the script)
$(TOP_RESULTS)/5_drv.done: $(TOP_RESULTS)/5_route.odb $(PAE_ROOT)/flow/tcl/drv_eco.tcl
	$(TOP_ORFS) PAE_ECO_VIA_RESISTANCE=1 PAE_ECO_SDC=$(PAE_ROOT)/flow/pae_top/func.sdc PAE_ECO_SETUP=10 PAE_ECO_HOLD_MARGIN=5 PAE_ECO_SETUP_TARGET=5 \
	  RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/drv_eco.tcl RUN_LOG_NAME_STEM=5_drv_eco run
	$(TOP_ORFS) PAE_ECO_APPLY=1 RUN_SCRIPT=$(PAE_ROOT)/flow/tcl/drv_eco.tcl RUN_LOG_NAME_STEM=5_drv_eco_apply run
	touch $@

# Hold endpoints that the routed top reads below the margin at FF, with the
# buffers each needs, written for the next global route (see the script).
# The list is committed, so that a clean build puts in the same buffers.
top-hold-feedback: $(TOP_RESULTS)/5_drv.done $(PAE_ROOT)/flow/pae_top/hold_feedback.tcl
	$(TOP_ORFS) PAE_ECO_VIA_RESISTANCE=1 PAE_ECO_SDC=$(PAE_ROOT)/flow/pae_top/func.sdc PAE_ECO_SETUP=10 \
	  PAE_HOLD_FEEDBACK_MARGIN=2 PAE_HOLD_FEEDBACK_STEP=11.5 PAE_HOLD_FEEDBACK_SETUP=29 \
	  PAE_HOLD_FEEDBACK=$(PAE_ROOT)/flow/pae_top/hold_feedback.txt \
	  RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/hold_feedback.tcl RUN_LOG_NAME_STEM=5_hold_feedback run

top-eco: top-route
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(TOP_RESULTS)/5_drv.done

top-final: top-eco
	$(TOP_ORFS) finish

# restart a stage from the saved database of the one before
top-redo-floorplan:
	$(TOP_ORFS) do-floorplan

top-redo-place:
	$(TOP_ORFS) do-place

top-redo-cts:
	$(TOP_ORFS) do-cts

top-redo-grt:
	$(TOP_ORFS) do-grt

top-redo-route:
	$(TOP_ORFS) do-route

# detailed routing alone, from the saved global route
top-redo-drt:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-redo-eco:
	rm -f $(TOP_RESULTS)/5_drv.done
	$(MAKE) -f $(PAE_ROOT)/flow/flow.mk $(TOP_RESULTS)/5_drv.done

top-redo-final:
	$(TOP_ORFS) do-finish do-gds

# worst paths after placement, with their logic depth
top-timing:
	$(TOP_ORFS) RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/place_timing.tcl RUN_LOG_NAME_STEM=place_timing run

# layout picture of the placed top
top-picture: $(TOP_RESULTS)/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(TOP_WORK)/pae_top_place.png $(OPENROAD) -python -exit $(PAE_ROOT)/flow/pae_top/picture.py

# the routed top and, enlarged, its west strip and the spine's west end, in
# runs/ under the number of the run that built the database
TOP_PICTURE_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_PICTURE_RUN ?=
# x0 y0 x1 y1 in um, clipped to the die
TOP_STRIP_WINDOW ?= 0 0 100 1000

top-pictures:
	@test -n "$(TOP_PICTURE_RUN)" || { echo "top-pictures: set TOP_PICTURE_RUN to the run that built $(TOP_PICTURE_ODB)"; exit 1; }
	PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_RUN=$(TOP_PICTURE_RUN) PICTURE_PNG=$(PAE_ROOT)/runs/pae_top_$(TOP_PICTURE_RUN)_cells.png \
	  $(OPENROAD) -python -exit $(PAE_ROOT)/flow/pae_top/picture.py
	PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_RUN=$(TOP_PICTURE_RUN) PICTURE_PNG=$(PAE_ROOT)/runs/pae_top_$(TOP_PICTURE_RUN)_strip.png \
	  PICTURE_WINDOW="$(TOP_STRIP_WINDOW)" $(OPENROAD) -python -exit $(PAE_ROOT)/flow/pae_top/picture.py

# power.sources for sign-off: points on the M9 straps under each pad
top-sources: $(TOP_RESULTS)/2_floorplan.odb
	@SOURCES_ODB=$< SOURCES_LEF=$(TOP_VIEWS)/pae_port.lef $(OPENROAD) -python -exit $(PAE_ROOT)/flow/pae_top/sources.py 2>/dev/null | grep '^sources\.'

top-early: top-place
	signoff run signoff/pae_top.toml --early $(TOP_RESULTS)/3_place.odb -D views=$(TOP_VIEWS)

# CI: partition views from the globally placed partition, then the top's
# synthesis and its early check on the synthesized netlist
TOP_CI_WORK := $(FLOW_BUILD)/pae_top_ci
TOP_CI_VIEWS := $(TOP_CI_WORK)/views

ci-top-views: ci-port-place
	for corner in slow typ fast; do \
	  $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_port/config.mk WORK_HOME=$(TOP_CI_WORK)/views_run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)' \
	    PORT_VIEW_ODB=$(PORT_RESULTS)/3_3_place_gp.odb PORT_VIEW_SDC=$(PAE_ROOT)/flow/pae_port/func.sdc PORT_VIEWS=$(TOP_CI_VIEWS) \
	    RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/port_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

ci-top-synth: ci-top-views
	$(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_top/config.mk WORK_HOME=$(TOP_CI_WORK) PORT_VIEWS=$(TOP_CI_VIEWS) FLOORPLAN_DIR=$(TOP_CI_WORK)/floorplan synth

ci-top-early: ci-top-synth
	signoff run signoff/pae_top.toml --early $(TOP_CI_WORK)/results/asap7/pae_top/base/1_2_yosys.v -D views=$(TOP_CI_VIEWS) --out build/signoff/pae_top.early

.PHONY: ci-top-views ci-top-synth ci-top-early

# nets renamed apart from instances of the same name, on the final database
top-net-names: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/net_names.tcl RUN_LOG_NAME_STEM=6_net_names run

.PHONY: top-net-names

