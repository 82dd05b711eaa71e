# NETLIST CHECKS
# The routed netlist is simulated in Verilator with cells read from the kit's Liberty, in Poppy with the
# kit's own cell models, and its power is reported by laypnr.
CHECKS ?= build/checks
CHECK_THREADS ?= 3
FINAL_NETLIST := $(FINAL)/$(TOP).v
# A damaged copy of the netlist and its own output folder can be given to see a check fail.
CHECK_NETLIST ?= $(FINAL_NETLIST)
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_TYPICAL := $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: netlist scan-sim four-state power-ratio power-split

check_logged = $(1) > $(CHECKS)/$(2).log 2>&1 || (tail -25 $(CHECKS)/$(2).log; false)

check_layout = FLOW_BUILD=$(abspath $(BUILD)) FLOW_NETLIST=$(abspath $(NETLIST)) THREADS=$(CHECK_THREADS) \
	laypnr -exit $(1)

netlist: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FINAL)/$(TOP).def flow/netlist.tcl | $(LOGS)
	$(call logged,$(call check_layout,flow/netlist.tcl),netlist)
	@if grep -qE '^ *sg13g2_(fill|decap)' $@; then echo "$@ holds fill cells"; rm $@; false; fi
	@printf '%s: %s cells, %s scan flops\n' $@ $$(grep -cE '^ *(sg13g2|RM_IHPSG13)_' $@) \
		$$(grep -c '^ *sg13g2_sdfrbpq' $@)

# CELLS FROM LIBERTY
# Yosys builds a model of every cell with a function. The kit's clock gate has none and has its own model.
CELL_MODELS := build/checks/cells/sg13g2_cells.v
GATE_MODELS := $(CELL_MODELS) tests/cells/sg13g2_slgcp_1.v $(SRAM_MODELS)

$(CELL_MODELS): $(CELL_LIB_TYPICAL)
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $@.log 2>&1 \
		|| (cat $@.log; false)

gate_sim = verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) --timescale 1ns/1ps \
	--x-initial unique --x-assign unique --top-module $(1) -Mdir $(CHECKS)/$(2) -o $(1) \
	$(addprefix -v ,$(GATE_MODELS)) $(CHECK_NETLIST) $(3) > $(CHECKS)/$(2).log 2>&1 \
	|| (grep -E '^%Error' $(CHECKS)/$(2).log | head -20; false)

# SCAN SHIFT
# The chains are traced in the netlist, and the bench takes their lengths and polarities as plusargs.
SCAN_BENCH := tests/scan/scan_shift_tb.sv

$(CHECKS)/chains.args: $(CHECK_NETLIST) tests/scan/chains.tcl
	mkdir -p $(CHECKS)
	tclsh tests/scan/chains.tcl $< $@ | tee $(CHECKS)/chains.log

$(CHECKS)/scan/scan_shift_tb: $(CHECK_NETLIST) $(SCAN_BENCH) $(GATE_MODELS)
	mkdir -p $(CHECKS)
	$(call gate_sim,scan_shift_tb,scan,$(SCAN_BENCH))

scan-sim: $(CHECKS)/scan/scan_shift_tb $(CHECKS)/chains.args
	$< +verilator+rand+reset+2 +verilator+seed+1 $$(cat $(CHECKS)/chains.args) > $(CHECKS)/scan_shift.log 2>&1; \
		grep -E '^(chain|ERROR)' $(CHECKS)/scan_shift.log; \
		grep -E '^SCAN (PASS|FAIL)$$' $(CHECKS)/scan_shift.log | tail -1 | grep -qx 'SCAN PASS'
	@echo scan shift passed

# FOUR STATES
# Poppy runs the netlist with the kit's own cell models from unknown register contents. Their timing checks
# are left out because every delay is zero.
FOUR_STATE_BENCH := tests/four_state/four_state_tb.sv
KIT_CELL_MODELS := $(addprefix $(KIT_VIEWS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

four-state: $(CHECK_NETLIST) $(FOUR_STATE_BENCH)
	mkdir -p $(CHECKS)
	poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top four_state_tb --timescale 1ns/1ps \
		-nospecify $(addprefix -v ,$(KIT_CELL_MODELS) $(SRAM_MODELS)) $(CHECK_NETLIST) $(FOUR_STATE_BENCH) \
		+$(PARAMETERS) > $(CHECKS)/four_state.log 2>&1; \
		grep -E '^ERROR' $(CHECKS)/four_state.log; \
		grep -E '^FOUR STATE (PASS|FAIL)$$' $(CHECKS)/four_state.log | tail -1 | grep -qx 'FOUR STATE PASS'
	@echo four-state run passed

# POWER
# The power bench runs in Verilator and writes SAIF over its window. Nets that start with an underscore are
# most of the netlist and are traced too.
POWER_BENCH := tests/power/power_tb.sv
POWER_CASE := tests/cases/workload

$(CHECKS)/power/power_tb: $(CHECK_NETLIST) $(POWER_BENCH) $(GATE_MODELS)
	mkdir -p $(CHECKS)
	$(call gate_sim,power_tb,power,$(POWER_BENCH) --trace-saif --trace-underscore)

# Verilator's SAIF counts from time zero, so the window's length is taken from the bench's log.
$(CHECKS)/activity_%.saif: $(CHECKS)/power/power_tb $(POWER_CASE)/setup.mem $(POWER_CASE)/beats.mem \
		tests/power/saif_window.tcl
	$< +verilator+rand+reset+2 +verilator+seed+1 +case=$(notdir $(POWER_CASE)) +activity=$* \
		+dump=$(CHECKS)/activity_$*_raw.saif > $(CHECKS)/activity_$*.log 2>&1; \
		grep -E '^(ERROR|window)' $(CHECKS)/activity_$*.log; \
		grep -E '^ACTIVITY (PASS|FAIL)$$' $(CHECKS)/activity_$*.log | tail -1 | grep -qx 'ACTIVITY PASS'
	tclsh tests/power/saif_window.tcl $(CHECKS)/activity_$*_raw.saif $@ \
		$$(sed -n 's/^window \([0-9.]*\) ns.*/\1/p' $(CHECKS)/activity_$*.log)
	rm $(CHECKS)/activity_$*_raw.saif

# The same power by instance, split by part of the clock tree, by clock group and by unit.
power-split: $(CHECKS)/activity_idle.saif $(CHECKS)/activity_full.saif flow/power_split.tcl flow/power_split.py
	$(call check_logged,POWER_SPLIT_DIR=$(CHECKS)/power_split POWER_IDLE_SAIF=$(CHECKS)/activity_idle.saif \
		POWER_FULL_SAIF=$(CHECKS)/activity_full.saif $(call check_layout,flow/power_split.tcl),power_split)
	python3 flow/power_split.py $(CHECKS)/power_split $(CHECKS)/activity_idle.saif $(CHECKS)/activity_full.saif \
		> $(CHECKS)/power_split.txt
	@cat $(CHECKS)/power_split.txt

power-ratio: $(CHECKS)/activity_idle.saif $(CHECKS)/activity_full.saif flow/power_ratio.tcl
	$(call check_logged,POWER_IDLE_SAIF=$(CHECKS)/activity_idle.saif POWER_FULL_SAIF=$(CHECKS)/activity_full.saif \
		POWER_REPORT=$(CHECKS)/power_ratio.rpt $(if $(IDLE_POWER_LIMIT),IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT)) \
		$(call check_layout,flow/power_ratio.tcl),power_ratio)
	@cat $(CHECKS)/power_ratio.rpt
	@tail -1 $(CHECKS)/power_ratio.rpt | grep -qx 'power ratio pass'
