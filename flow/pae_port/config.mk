FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PAE_ROOT := $(abspath $(FLOW_ROOT)/..)
FLOORPLAN_DIR ?= $(PAE_ROOT)/build/flow/pae_port/floorplan

export DESIGN_NAME = pae_port
export DESIGN_NICKNAME = pae_port
export VERILOG_FILES = $(sort $(wildcard $(PAE_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/pae_port/func.sdc
export SRAM_MASTERS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128

include $(FLOW_ROOT)/asap7.mk

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Register arrays become flip-flops before synthesis trims their constant
# bits, so that each flip-flop keeps its bit index from the RTL.
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/tcl/synth_canonicalize.tcl

# floorplan
-include $(FLOORPLAN_DIR)/size.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PDN_TCL = $(FLOW_ROOT)/tcl/pdn_port.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/tcl/post_pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62

# The flow times scan_en and test_mode free, so that shift paths get hold
# repair too; sign-off holds them by case analysis (see the SDC).
export PAE_SCAN_FREE = 1
export PAE_FLOW_SDC = $(SDC_FILE)

# scan: eight chains on core_clk, stitched by location after global placement
export PAE_SCAN_CHAINS = core_clk 8 0
export PAE_SCAN_REPORT = $(PAE_ROOT)/build/flow/pae_port/scan_chains.txt

# clock tree: SLVT buffers, SRAM clock pins held off and tapped early after
export PRE_CTS_TCL = $(FLOW_ROOT)/tcl/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/tcl/post_cts.tcl
# PAE_PORT_TREE = designed builds the whole tree by script instead of the
# builder (flow/tcl/port_clock_tree.tcl), which then ignores the builder's
# settings below. Its SRAM taps climb one level more, to its root.
export PAE_PORT_TREE ?= builder
export PAE_SRAM_TAP_LEVELS = $(if $(filter designed,$(PAE_PORT_TREE)),3,2)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# Leaves of up to 40 registers within 40 um. The builder's own choice (20 to
# 30 within 50 um) gave about 280 leaf clusters, a level more of the tree and
# twice the buffers, and its latest registers hung on level-5 nets of up to
# 18 leaves: at the placed database 310 ps at SS from the port with 46 ps of
# spread, against 291 ps and 37 ps here (runs/pae_port_clock_1.rst). At
# 80 um, leaves strung along a column broke the clock slew limit at TT in
# run 26 (68.4 ps against 60 on 39 pins). The probe that reads the registers'
# clock slew beside their arrival (at SS, placement estimate) gave 74.4 ps at
# most at 80 um, 61.8 at 50 um, and 45.6 ps at 40 um, where the latest
# register came at 291.1 ps with 37.5 ps of spread (runs/pae_port_clock_1.rst).
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 40
export SKIP_REPORT_METRICS = 1

# routing: layer adjustments at global routing only, so that the placer's
# congestion estimate keeps the platform's
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/tcl/pre_global_route.tcl

# hold repair on the routed database by the threshold voltage of the clock
# buffers that launch the failing paths (flow/tcl/hold_eco.tcl)
export PAE_HOLD_ECO_MARGIN = 5
export PAE_HOLD_ECO_SETUP = 40
