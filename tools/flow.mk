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
