# TESTBENCH
BENCH_TOP := demod_tb
BENCH_SOURCES := tb/port_rules.sv tb/demod_tb.sv
BENCH_BUILD := build/tb
BENCH_PERIOD := 6.944
BENCH_THREADS ?= 2

# One run for each test:case pair.
BENCH_RUNS := workload:workload long:long saturate:saturate hop:hop twice:twice idle_start:idle_start \
	overflow:hop reset_clk:short reset_pclk:short apb_rules:short hop_edge:hop_edge worst_schedule:worst_schedule

# The kit's own models stand in for the cells and SRAM macros that the RTL instantiates.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_BINARY := $(BENCH_BUILD)/verilator/$(BENCH_TOP)

# Runs every pair of $(3) with the command in $(1) and passes when each log's last verdict is BENCH PASS.
bench_runs = failed=0; \
	for run in $(3); do \
		test=$${run%%:*}; \
		case=$${run\#*:}; \
		log=$(BENCH_BUILD)/$(2)_$$test.log; \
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

# AT 30 BINS
# The top's default BINS is raised in a copy, because the bench passes no parameter, and the cases are made for
# 30 bins. Both stay in the build folder.
BENCH30_BUILD := $(BENCH_BUILD)/bins30
BENCH30_BINARY := $(BENCH30_BUILD)/verilator/$(BENCH_TOP)

$(BENCH30_BUILD)/demod.sv: rtl/demod.sv
	mkdir -p $(@D)
	sed 's/^  parameter int BINS = 24$$/  parameter int BINS = 30/' $< > $@.new
	grep -q '^  parameter int BINS = 30$$' $@.new
	mv $@.new $@

$(BENCH30_BUILD)/cases.log: model/make_cases.py model/demod_model.py
	mkdir -p $(@D)
	python3 model/make_cases.py --bins 30 --out $(BENCH30_BUILD)/cases > $@ || (cat $@; rm $@; false)

$(BENCH30_BINARY): $(filter-out rtl/demod.sv,$(RTL_SOURCES)) $(BENCH30_BUILD)/demod.sv $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		--top-module $(BENCH_TOP) -Mdir $(BENCH30_BUILD)/verilator -o $(BENCH_TOP) \
		$(addprefix -v ,$(BENCH_MODELS)) $^ > $(BENCH30_BUILD)/verilator.log 2>&1 \
		|| (grep -E '^%Error' $(BENCH30_BUILD)/verilator.log; false)

bench30: $(BENCH30_BINARY) $(BENCH30_BUILD)/cases.log
	@$(call bench_runs,$(BENCH30_BINARY) +case_dir=$(BENCH30_BUILD)/cases,bins30/verilator,$(BENCH_RUNS))
