# SYNTHESIS
synthesize = SYNTH_DIR=$(abspath $(BUILD))/synth SYNTH_TOP=$(TOP) SYNTH_PARAMETERS='$(PARAMETERS)' \
	SYNTH_SOURCES='$(abspath $(RTL_SOURCES))' SYNTH_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	gatesyn tools/synth.tcl

# LAYOUT
lay_out = FLOW_BUILD=$(abspath $(BUILD)) FLOW_NETLIST=$(abspath $(NETLIST)) THREADS=$(THREADS) \
	laypnr -exit $(1)

# PICTURES
# The router keeps no picture of its own, so the placed DEF is drawn by OpenROAD's viewer without a display.
draw = FLOW_BUILD=$(abspath $(BUILD)) FLOW_NETLIST=$(abspath $(NETLIST)) THREADS=$(THREADS) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(1)

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the build's real
# folder with its inputs one folder below. Scan outputs come off both sides, and scan_en is held at 0.
# Synthesis drops the registers of the unread address bits apb_paddr[1:0], which no name can pair, so the
# registers are matched by the checker (mode replace) rather than one to one by name.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_BUDGET_S = 1800

equiv_netlist = EQUIV_NETLIST_DIR=$(EQUIV_DIR)/in $(call lay_out,flow/equiv_netlist.tcl)

equiv_reference = gatesyn ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_SOURCES))

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(TOP).v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
mode: replace
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
endef
comma := ,
export equiv_job

equivalence = rm -rf $(EQUIV_DIR)/in/stages && cp -r $(realpath $(BUILD))/synth/stages $(EQUIV_DIR)/in/stages && \
	printf '%s\n' "$$equiv_job" > $(EQUIV_DIR)/job.yaml && \
	(cd $(EQUIV_DIR) && eqcheck --config job.yaml)
