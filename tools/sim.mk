# TESTBENCH
BENCH_TOP := demod_tb
BENCH_SOURCES := tb/port_rules.sv tb/demod_tb.sv
BENCH_BUILD := build/tb
BENCH_PERIOD := 6.944
BENCH_THREADS ?= 2

# One run for each test:case pair.
BENCH_RUNS := workload:workload long:long saturate:saturate hop:hop twice:twice idle_start:idle_start \
	overflow:hop reset_clk:short reset_pclk:short apb_rules:short hop_edge:hop_edge \
	worst_schedule:worst_schedule+swap_order worst_schedule:worst_derived reschedule:reschedule one_slot:one_slot

# The kit's own models stand in for the cells and SRAM macros that the RTL instantiates.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_BINARY := $(BENCH_BUILD)/verilator/$(BENCH_TOP)

# Runs every pair of $(3) with the command in $(1) and passes when each log's last verdict is BENCH PASS.
# The sign-off's twelve runs are the pairs of design.json; the pairs after them run only here.
bench_runs = failed=0; \
	for run in $(3); do \
		test=$${run%%:*}; \
		case=$${run\#*:}; \
		name=$$test; \
		if [ "$$case" != "$$test" ]; then name=$$test-$$case; fi; \
		log=$(BENCH_BUILD)/$(2)_$$name.log; \
		start=$$(date +%s.%N); \
		$(1) +test=$$test +case=$$case +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
		printf '%-14s %-14s %6.2f s  %s %s\n' $$test $$case $$(echo "$$(date +%s.%N) - $$start" | bc) \
			"$${verdict:-no verdict}" "$$(grep -h '^FIGURE' $$log)"; \
		if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed

.PHONY: bench bench_four_state bench30

$(BENCH_BINARY): $(RTL_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) \
		$(addprefix -v ,$(BENCH_MODELS)) $(RTL_SOURCES) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| (grep -E '^%Error' $(BENCH_BUILD)/verilator.log; false)

bench: $(BENCH_BINARY)
	@$(call bench_runs,$(BENCH_BINARY),verilator,$(BENCH_RUNS))

# The same runs in four states. Timing checks are left out because the SRAM models' checks fire on
# zero-delay edges.
bench_four_state:
	mkdir -p $(BENCH_BUILD)
	@$(call bench_runs,poppy sim -j $(BENCH_THREADS) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
		--top $(BENCH_TOP) --timescale 1ns/1ps -nospecify \
		$(addprefix -v ,$(BENCH_MODELS)) $(RTL_SOURCES) $(BENCH_SOURCES),poppy,$(BENCH_RUNS))

# AT OTHER BIN COUNTS
# The top's default BINS is changed in a copy, because the bench passes no parameter, and the cases are made
# for that count. Both stay in the build folder. bench30 runs every pair at 30 bins; bench-bins runs the
# sustained runs at every accepted count.
BENCH_BINS_RUNS := workload:workload worst_schedule:worst_schedule+swap_order worst_schedule:worst_derived \
	reschedule:reschedule one_slot:one_slot

$(BENCH_BUILD)/bins%/demod.sv: rtl/demod.sv
	mkdir -p $(@D)
	sed 's/^  parameter int BINS = 24$$/  parameter int BINS = $*/' $< > $@.new
	grep -q '^  parameter int BINS = $*$$' $@.new
	mv $@.new $@

$(BENCH_BUILD)/bins%/cases.log: model/make_cases.py model/demod_model.py
	mkdir -p $(@D)
	python3 model/make_cases.py --bins $* --out $(@D)/cases > $@ || (cat $@; rm $@; false)

$(BENCH_BUILD)/bins%/verilator/$(BENCH_TOP): $(filter-out rtl/demod.sv,$(RTL_SOURCES)) $(BENCH_BUILD)/bins%/demod.sv \
		$(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		--top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) \
		$(addprefix -v ,$(BENCH_MODELS)) $^ > $(@D).log 2>&1 \
		|| (grep -E '^%Error' $(@D).log; false)

.PRECIOUS: $(BENCH_BUILD)/bins%/demod.sv $(BENCH_BUILD)/bins%/cases.log $(BENCH_BUILD)/bins%/verilator/$(BENCH_TOP)

bench30: $(BENCH_BUILD)/bins30/verilator/$(BENCH_TOP) $(BENCH_BUILD)/bins30/cases.log
	@$(call bench_runs,$< +case_dir=$(BENCH_BUILD)/bins30/cases,bins30/verilator,$(BENCH_RUNS))

BENCH_BIN_COUNTS := 24 25 26 27 28 29 30

.PHONY: bench-bins
bench-bins: $(foreach bins,$(BENCH_BIN_COUNTS),$(BENCH_BUILD)/bins$(bins)/verilator/$(BENCH_TOP) \
		$(BENCH_BUILD)/bins$(bins)/cases.log)
	@failed=0; \
	for bins in $(BENCH_BIN_COUNTS); do \
		echo "BINS $$bins"; \
		($(call bench_runs,$(BENCH_BUILD)/bins$$bins/verilator/$(BENCH_TOP) +case_dir=$(BENCH_BUILD)/bins$$bins/cases,bins$$bins/verilator,$(BENCH_BINS_RUNS))) \
			|| failed=1; \
	done; \
	exit $$failed
