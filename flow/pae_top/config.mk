FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PAE_ROOT := $(abspath $(FLOW_ROOT)/..)
TOP_BUILD ?= $(PAE_ROOT)/build/flow/pae_top
FLOORPLAN_DIR ?= $(TOP_BUILD)/floorplan
PORT_VIEWS ?= $(TOP_BUILD)/views

export DESIGN_NAME = pae_top
export DESIGN_NICKNAME = pae_top
export SDC_FILE = $(FLOW_ROOT)/pae_top/func.sdc

# The partition comes from its Liberty view. Its RTL is left out, because the
# front end would carry its generate variables onto each instance as
# parameters that the view does not have.
export VERILOG_FILES = $(filter-out %/pae_port.sv,$(sort $(wildcard $(PAE_ROOT)/rtl/*.sv)))

include $(FLOW_ROOT)/asap7.mk

# partitions as hardened blocks
export ADDITIONAL_LEFS = $(PORT_VIEWS)/pae_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEWS)/pae_port_slow.lib
export SLOW_LIB_FILES += $(PORT_VIEWS)/pae_port_slow.lib
export FAST_LIB_FILES += $(PORT_VIEWS)/pae_port_fast.lib

# floorplan
-include $(FLOORPLAN_DIR)/size.mk
export FLOORPLAN_DIR
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(FLOW_ROOT)/pae_top/post_tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/pae_top/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(FLOW_ROOT)/pae_top/post_resize.tcl

# Timing-driven placement drops a few buffers into the channels, which are
# blocked from the spine to the port band. Legalization may move a cell
# 100 um, which is enough to reach the spine from the middle of a channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}

# The partition's hook after global placement removes every blockage below
# full density, and odb gives a hard blockage a density of 0, so the channel
# and trunk keep-outs would go with it.
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/pae_top/post_global_place.tcl
