TOP_WORK := $(FLOW_BUILD)/pae_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pae_top/base
TOP_VIEWS := $(TOP_WORK)/views
TOP_FLOORPLAN := $(TOP_WORK)/floorplan
TOP_ORFS := $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_top/config.mk WORK_HOME=$(TOP_WORK)

.PHONY: top-views top-synth top-floorplan top-place top-timing top-picture top-sources top-early

# partition views from its placed database, one corner a session
$(TOP_VIEWS)/pae_port.lef: $(PORT_RESULTS)/3_place.odb $(PAE_ROOT)/flow/pae_top/port_views.tcl $(PAE_ROOT)/flow/pae_port/func.sdc
	for corner in slow typ fast; do \
	  $(ORFS) DESIGN_CONFIG=$(PAE_ROOT)/flow/pae_port/config.mk WORK_HOME=$(TOP_WORK)/views_run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)' \
	    PORT_VIEW_ODB=$< PORT_VIEW_SDC=$(PAE_ROOT)/flow/pae_port/func.sdc PORT_VIEWS=$(TOP_VIEWS) \
	    RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/port_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

top-views: $(TOP_VIEWS)/pae_port.lef

$(TOP_FLOORPLAN)/size.mk: $(TOP_VIEWS)/pae_port.lef $(PAE_ROOT)/flow/pae_top/floorplan.py
	python3 $(PAE_ROOT)/flow/pae_top/floorplan.py $< $(TOP_FLOORPLAN)

top-synth: $(TOP_FLOORPLAN)/size.mk
	$(TOP_ORFS) synth

top-floorplan: $(TOP_FLOORPLAN)/size.mk
	$(TOP_ORFS) floorplan

top-place: $(TOP_FLOORPLAN)/size.mk
	$(TOP_ORFS) place

# worst paths after placement, with their logic depth
top-timing:
	$(TOP_ORFS) RUN_SCRIPT=$(PAE_ROOT)/flow/pae_top/place_timing.tcl RUN_LOG_NAME_STEM=place_timing run

# layout picture of the placed top
top-picture: $(TOP_RESULTS)/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(TOP_WORK)/pae_top_place.png $(OPENROAD) -python -exit $(PAE_ROOT)/flow/pae_top/picture.py

# power.sources for sign-off: points on the M9 straps under each pad
top-sources: $(TOP_VIEWS)/pae_port.lef
	@python3 $(PAE_ROOT)/flow/pae_top/floorplan.py $< $(TOP_FLOORPLAN) --sources

top-early: top-place
	signoff run signoff/pae_top.toml --early $(TOP_RESULTS)/3_place.odb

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
