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
export POST_PDN_TCL = $(FLOW_ROOT)/pae_top/clock_trunk.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60

# The placer's congestion estimate counts the partitions' blocked layers, so
# that half the tiles read as overflowed. Its routability passes then inflate
# cells by a tenth where the strip meets the spine, which is already the
# densest place, and the last iterations diverge. Congestion is judged at
# global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Buffers that timing-driven placement keeps join no fence, and the placer
# pushes them out of the strip into the spine (368 from the key derivation
# core alone). Its timing passes only weight the nets here.
export GPL_KEEP_OVERFLOW = 0

# High-fanout signal nets get buffer trees by location ahead of the design
# repair, which otherwise chains its buffers (see the script).
export PRE_RESIZE_TCL = $(FLOW_ROOT)/pae_top/pre_resize.tcl
export PAE_FANOUT_LIMIT = 48
export PAE_FANOUT_GROUP = 24
export PAE_FANOUT_CELL = BUFx4f_ASAP7_75t_L
# West-edge ports that reach the spine get a buffer where the west strip meets
# it, PAE_PORT_CORNER_INSET um west of the first partition, when they lie more
# than PAE_PORT_CORNER_MARGIN um north or south of the spine (see the script).
export PAE_PORT_CORNER_MARGIN = 20
export PAE_PORT_CORNER_INSET = 4
export POST_RESIZE_TCL = $(FLOW_ROOT)/pae_top/post_resize.tcl

# Detailed routing adds a few femtofarads to what repair saw at global
# routing, and seven pins then broke their limit in run 14.
export CAP_MARGIN = 20

# Sign-off's extraction reads 28 to 36% more capacitance a micron on M6 and
# M7 than the platform's estimate (two-pin nets of run 17), and the long nets
# of the top run there, so slew is repaired with a margin too.
export SLEW_MARGIN = 20
export PAE_GRT_SLEW_MARGIN = 35
# One net of run 25 read 15.3 fF at global routing and 26.1 fF in sign-off
# (u_ahb_regs/_5389_/Y, limit 23.04 fF), inside the 30% margin it then had.
export PAE_GRT_CAP_MARGIN = 45

# Timing-driven placement drops a few buffers into the channels, which are
# blocked from the spine to the port band. Legalization may move a cell
# 100 um, which is enough to reach the spine from the middle of a channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}

# The top has its own hooks around global placement. The blockages are lifted
# while the fences hold the strip's logic, and the channel keep-outs return
# after it.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/pae_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/pae_top/post_global_place.tcl

# the tie cells for the constant nets' repair after global placement, where
# the flow no longer passes its own settings
export PAE_TIE_CELLS = $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT)

# The flow times scan_en and test_mode free, so that shift paths get hold
# repair too. Sign-off holds them by case analysis.
export PAE_SCAN_FREE = 1
export PAE_FLOW_SDC = $(SDC_FILE)

# scan: two chains on core_clk and one on fabric_clk, after the partitions' 64
export PAE_SCAN_CHAINS = core_clk 2 64 fabric_clk 1 66
export PAE_SCAN_REPORT = $(TOP_BUILD)/scan_chains.txt

# clock tree: the trunk is fixed at the floorplan, the tree builder grows the
# branches of the top's register groups and fabric_clk, and repair follows
# the SDC read again
export PRE_CTS_TCL = $(FLOW_ROOT)/pae_top/pre_cts.tcl
# taps of the top's registers on the latest trunk net that every partition's
# clock passes, for a path that scales from SS to FF as the partitions' does
# (see pre_cts.tcl)
export PAE_TAP_TRUNK = latest
export POST_CTS_TCL = $(FLOW_ROOT)/pae_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# The delay chains are of the same threshold voltage as the trunk and the
# partitions' trees. Of LVT in run 19, they sped up more than those from SS
# to FF, and the top's registers came about 80 ps ahead of the partitions'
# at FF (159.9 ps of skew over the hierarchy, 86.0 ps at SS).
export PAE_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_SL

# Every tap's input hangs on an early trunk net, so the taps are a size below
# the trunk's buffers (0.85 fF against 2.34 fF).
export PAE_CLOCK_TAP_CELL = BUFx8_ASAP7_75t_SL

# A tap that the tree builder moved more than 30 um off the trunk's run is
# driven by a repeater of the trunk's size from the run (post_cts.tcl), whose
# wire to a strip tap is up to about 330 um, like a trunk stage.
export PAE_TAP_REPEATER_CELL = BUFx16f_ASAP7_75t_SL
export PAE_TAP_REPEATER_DISTANCE = 30
# the longest run of clock wire that one repeater drives to a tap
export PAE_TAP_REPEATER_SPAN = 140

# Clock nets route on M5 to M7, so the trunk's long runs east take M6. The
# trunk's wire (kohm/um, fF/um) is set so that the estimate after placement
# gives each stage the wire delay that sign-off's extraction of run 19 gave
# it at SS. With run 19's figure (9.3e-3, 1.2e-1) the estimate of a run east
# of 187 um took 22 to 25 ps where sign-off read 32 to 37 ps: the routed
# runs step between tracks through vias, and their extracted resistance came
# to 13.0 to 14.9 ohm/um with 0.094 fF/um (the platform's M6 and M7 are 11.9
# and 12.5 ohm/um). The run north lay on M5 in run 19 (72 ps at SS; the
# router's guides now keep the trunk's long runs on M6 and M7, see
# post_global_route.tcl), and the partitions' clock pins came 78 to 96 ps
# later in sign-off than the estimate.
export MIN_CLK_ROUTING_LAYER = M5
export PAE_TRUNK_WIRE_RC = 1.55e-2 1.0e-1
export SKIP_REPORT_METRICS = 1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/pae_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/pae_top/post_global_route.tcl

# delay buffers taken from or added to the top's register branches before
# global routing, from sign-off's extraction of a routed top (see the file)
export PAE_CLOCK_BALANCE = $(FLOW_ROOT)/pae_top/clock_balance.txt

# hold buffers after the design repairs at global routing (see the script):
# at most this many rounds, endpoints with less setup slack (ps) left alone
export PAE_GRT_HOLD_CELL = BUFx2_ASAP7_75t_L
export PAE_GRT_HOLD_ROUNDS = 6
export PAE_GRT_HOLD_SETUP = 25
# endpoints that the routed top read short of hold, and their buffers
# (make -f flow/flow.mk top-hold-feedback)
export PAE_GRT_HOLD_FEEDBACK = $(FLOW_ROOT)/pae_top/hold_feedback.txt
# A BUFx2 before u_port1/txo_ready gave 8.7 ps of hold at FF for 20.8 ps of
# setup at SS in run 32, short of the 9.4 ps it needed. The delay cell gives
# about 3 ps more for 8 ps more of setup.
export PAE_GRT_HOLD_FEEDBACK_CELL = HB1xp67_ASAP7_75t_L

# output ports more than this far from their driver get a buffer at the port
# at global routing (post_global_route.tcl)
export PAE_PORT_END_DISTANCE = 100
# and no wire of a port path runs longer than this from its driver: longer
# ones get repeaters at global routing (port_wires.tcl)
export PAE_PORT_REPEAT_DISTANCE = 100

# The repair at global routing removed the hold buffers that the repair after
# the clock tree had put on the partitions' flow-control inputs (RSZ-0059,
# 10 buffers in run 22), for setup misses of its own estimate (-22.1 ps;
# sign-off read +51.9 ps at worst), and sign-off then read -35.4 ps of hold
# at FF on those inputs, with one buffer each. Buffers stay.
export SKIP_BUFFER_REMOVAL = 1

# final report: M8 and M9 carry the grid and have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/pae_top/pre_final_report.tcl

# The partition's GDS joins the top's when it exists. Without it (a top built
# on views of a placed partition) the merge leaves the partitions empty.
PORT_GDS ?= $(PAE_ROOT)/build/flow/pae_port/results/asap7/pae_port/base/6_final.gds
ifneq ($(wildcard $(PORT_GDS)),)
export ADDITIONAL_GDS = $(PORT_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|pae_port
endif
