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

# floorplan
-include $(FLOORPLAN_DIR)/size.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PDN_TCL = $(FLOW_ROOT)/tcl/pdn_port.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
