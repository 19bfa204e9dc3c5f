SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD := $(SIM_ROOT)/build/sim

.PHONY: reset-sim reset-sim-fails scan-sim-port scan-sim-port-fails scan-sim-top scan-sim-always bist-netlist bist-netlist-fails

# four-state reset simulation of pae_top in Icarus
reset-sim:
	$(SIM_ROOT)/tb/reset/reset_sim.sh $(SIM_BUILD)/reset

# RTL whose run flag has lost its reset, which must leave ready unknown
reset-sim-fails:
	mkdir -p $(SIM_BUILD)
	! $(SIM_ROOT)/tb/reset/reset_sim.sh $(SIM_BUILD)/reset_unreset $(SIM_ROOT)/tests/cases/reset_running_unreset.patch > $(SIM_BUILD)/reset_unreset.log 2>&1
	grep -q '^RESET FAIL' $(SIM_BUILD)/reset_unreset.log
	grep -E '^UNKNOWN p[0-7]_txi_ready' $(SIM_BUILD)/reset_unreset.log

# scan shift through every chain of the stitched layout, in Verilator
SCAN_PORT_ODB ?= $(SIM_ROOT)/build/flow/pae_port/results/asap7/pae_port/base/6_final.odb
SCAN_PORT_CHAINS ?= $(SIM_ROOT)/build/flow/pae_port/scan_chains.txt
SCAN_TOP_ODB ?= $(SIM_ROOT)/build/flow/pae_top/results/asap7/pae_top/base/6_final.odb
SCAN_TOP_CHAINS ?= $(SIM_ROOT)/build/flow/pae_top/scan_chains.txt

# a netlist given here is used instead of one written from the database
SCAN_PORT_NETLIST ?=
SCAN_TOP_NETLIST ?=

PORT_NETLIST_FILE = $(or $(SCAN_PORT_NETLIST),$(SIM_BUILD)/scan_netlist/pae_port.v)
TOP_NETLIST_FILE = $(or $(SCAN_TOP_NETLIST),$(SIM_BUILD)/scan_netlist/pae_top.v)
PORT_REPORTS = $(SCAN_PORT_CHAINS) u_port0 0 $(SCAN_PORT_CHAINS) u_port1 8 $(SCAN_PORT_CHAINS) u_port2 16 \
  $(SCAN_PORT_CHAINS) u_port3 24 $(SCAN_PORT_CHAINS) u_port4 32 $(SCAN_PORT_CHAINS) u_port5 40 \
  $(SCAN_PORT_CHAINS) u_port6 48 $(SCAN_PORT_CHAINS) u_port7 56

# Written again in every run, since the database may come from another run.
# It is written under a name of its own and then renamed, so a simulation
# started by another make never reads it half written.
$(SIM_BUILD)/scan_netlist/%.v: $(SIM_ROOT)/tb/scan/write_netlist.tcl scan-sim-always
	mkdir -p $(dir $@)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@.$$$$ nice openroad -no_init -exit $< > $@.log 2>&1 && mv $@.$$$$ $@ \
	  || { rm -f $@.$$$$; echo "SCAN FAIL: no netlist, see $@.log"; exit 1; }

scan-sim-always:

$(SIM_BUILD)/scan_netlist/pae_port.v: SCAN_ODB = $(SCAN_PORT_ODB)
$(SIM_BUILD)/scan_netlist/pae_port.v: $(SCAN_PORT_ODB)
$(SIM_BUILD)/scan_netlist/pae_top.v: SCAN_ODB = $(SCAN_TOP_ODB)
$(SIM_BUILD)/scan_netlist/pae_top.v: $(SCAN_TOP_ODB)

scan-sim-port: $(PORT_NETLIST_FILE)
	$(SIM_ROOT)/tb/scan/scan_sim.sh $(SIM_BUILD)/scan_port pae_port 8 "$(PORT_NETLIST_FILE)" $(SCAN_PORT_CHAINS) . 0

# An open SI in chain 2 must show at its output. Two flops that trade places
# in chain 5 leave its output right, so the flop check must find them.
scan-sim-port-fails: $(PORT_NETLIST_FILE)
	mkdir -p $(SIM_BUILD)/scan_port_broken
	python3 $(SIM_ROOT)/tests/cases/scan_break_chain.py $(PORT_NETLIST_FILE) $(SCAN_PORT_CHAINS) $(SIM_BUILD)/scan_port_broken/pae_port.v
	! $(SIM_ROOT)/tb/scan/scan_sim.sh $(SIM_BUILD)/scan_port_broken pae_port 8 "$(SIM_BUILD)/scan_port_broken/pae_port.v" \
	  $(SCAN_PORT_CHAINS) . 0 > $(SIM_BUILD)/scan_port_broken.log 2>&1
	grep -E '^CHAIN 2 FAIL: [1-9]' $(SIM_BUILD)/scan_port_broken.log
	grep -E '^CHAIN 5 FAIL: 0 output errors, [1-9]' $(SIM_BUILD)/scan_port_broken.log
	! grep -E '^CHAIN [013467] FAIL' $(SIM_BUILD)/scan_port_broken.log

scan-sim-top: $(PORT_NETLIST_FILE) $(TOP_NETLIST_FILE)
	$(SIM_ROOT)/tb/scan/scan_sim.sh $(SIM_BUILD)/scan_top pae_top 67 "$(TOP_NETLIST_FILE) $(PORT_NETLIST_FILE)" \
	  $(PORT_REPORTS) $(SCAN_TOP_CHAINS) . 0

# the workload run on RTL with the top's ports traced, and what it loads inside the peak window
WORKLOAD_BUILD := $(SIM_BUILD)/workload
WORKLOAD_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_ROOT)/designs/pae_top.json)

.PHONY: workload-activity workload-activity-fails

$(WORKLOAD_BUILD)/obj/bench: $(addprefix $(SIM_ROOT)/,$(WORKLOAD_FILES)) $(SIM_ROOT)/tb/pae_tb.sv $(SIM_ROOT)/tb/pae_tb_pkg.sv $(SIM_ROOT)/tb/workload/dump.sv $(SIM_ROOT)/tb/workload/trace.vlt
	mkdir -p $(WORKLOAD_BUILD)
	cd $(SIM_ROOT) && nice verilator --binary --timing --trace -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTITOP -Mdir $(WORKLOAD_BUILD)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  tb/workload/trace.vlt tb/scan/icg_cells.v rtl/macros/*.sv $(WORKLOAD_FILES) tb/pae_tb_pkg.sv tb/pae_tb.sv tb/workload/dump.sv \
	  > $(WORKLOAD_BUILD)/build.log 2>&1 || { tail -20 $(WORKLOAD_BUILD)/build.log; exit 1; }

$(WORKLOAD_BUILD)/workload.log: $(WORKLOAD_BUILD)/obj/bench
	cd $(SIM_ROOT) && $(WORKLOAD_BUILD)/obj/bench +verilator+seed+1 +test=workload +period_ns=1.176 \
	  +dump=$(WORKLOAD_BUILD)/workload.vcd > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

workload-activity: $(WORKLOAD_BUILD)/workload.log
	set -o pipefail; python3 $(SIM_ROOT)/scripts/workload_activity.py $(WORKLOAD_BUILD)/workload.log $(WORKLOAD_BUILD)/workload.vcd \
	  | tee $(WORKLOAD_BUILD)/workload_activity.log

# the same run with its window ended before the key switch
workload-activity-fails: $(WORKLOAD_BUILD)/workload.log
	python3 $(SIM_ROOT)/tests/cases/workload_window_early.py $< $(WORKLOAD_BUILD)/workload_early.log
	status=0; python3 $(SIM_ROOT)/scripts/workload_activity.py $(WORKLOAD_BUILD)/workload_early.log $(WORKLOAD_BUILD)/workload.vcd \
	  > $(WORKLOAD_BUILD)/workload_early_activity.log || status=$$?; cat $(WORKLOAD_BUILD)/workload_early_activity.log; \
	  test $$status -eq 1 && grep -q "^workload_activity: FAIL, .*key phase flips inside the window in cycles none" \
	  $(WORKLOAD_BUILD)/workload_early_activity.log

# the bench's bist run on the routed top with the routed partitions, in Verilator
BIST_TOP_NETLIST ?= $(SIM_ROOT)/build/flow/pae_top/results/asap7/pae_top/base/6_final.v
BIST_PORT_NETLIST ?= $(SIM_ROOT)/build/flow/pae_port/results/asap7/pae_port/base/6_final.v
BIST_HANDOFF ?= $(SIM_ROOT)/build/handoff

# The log goes to the hand-off folder whether the run passed or not.
bist-netlist:
	mkdir -p $(SIM_BUILD) $(BIST_HANDOFF)
	status=0; $(SIM_ROOT)/tb/bist/bist_sim.sh $(SIM_BUILD)/bist_netlist "$(BIST_TOP_NETLIST) $(BIST_PORT_NETLIST)" \
	  > $(SIM_BUILD)/bist_netlist.log 2>&1 || status=$$?; \
	  cat $(SIM_BUILD)/bist_netlist.log; cp $(SIM_BUILD)/bist_netlist.log $(BIST_HANDOFF)/bist_netlist.log; \
	  exit $$status

# Bit 22 of u_port6's association table tied low must fail that SRAM in port 6
# alone, with every other partition and SRAM passing.
bist-netlist-fails:
	mkdir -p $(SIM_BUILD)
	python3 $(SIM_ROOT)/tests/cases/bist_tie_sram_bit.py $(BIST_TOP_NETLIST) $(BIST_PORT_NETLIST) $(SIM_BUILD)/bist_tied_netlists
	status=0; BIST_SEEDS=0 $(SIM_ROOT)/tb/bist/bist_sim.sh $(SIM_BUILD)/bist_tied \
	  "$(SIM_BUILD)/bist_tied_netlists/pae_top.v $(BIST_PORT_NETLIST) $(SIM_BUILD)/bist_tied_netlists/pae_port_fault.v" \
	  pae_port pae_port_fault > $(SIM_BUILD)/bist_tied.log 2>&1 || status=$$?; \
	  cat $(SIM_BUILD)/bist_tied.log; test $$status -ne 0
	grep -q '^BIST FAIL$$' $(SIM_BUILD)/bist_tied.log
	grep -E '^bist: 6 +0x00000011 +1 +0 +pass +pass +FAIL +pass +pass *$$' $(SIM_BUILD)/bist_tied.log
	test $$(grep -c -E '^bist: [0-57] +0x00000001 +1 +0 +pass +pass +pass +pass +pass *$$' $(SIM_BUILD)/bist_tied.log) -eq 7
	test $$(grep -c '^BENCH ERROR' $(SIM_BUILD)/bist_tied.log) -eq 1
	grep -q '^BENCH ERROR .*port 6: status word 8 reads 0x00000011 after BIST' $(SIM_BUILD)/bist_tied.log
