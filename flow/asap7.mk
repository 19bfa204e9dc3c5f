export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# corners, with the typical-only SRAM views in both
export SRAM_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export SRAM_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export SCAN_SWAP_TCL = $(FLOW_ROOT)/tcl/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/tcl/post_floorplan.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/tcl/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/tcl/post_detail_place.tcl
