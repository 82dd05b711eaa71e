# HAND-OFF VIEWS
# laypnr writes the views from the routed database, one session for each corner's model and for each mode's
# constraints. OpenSTA times the routed block and its model for the views check.
VIEWS ?= build/views
VIEW_THREADS ?= 4
VIEW_CORNERS := slow fast
VIEW_MODES := func shift

VIEW_LAYOUT := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing_block_$(corner).txt $(VIEWS)/timing_model_$(corner).txt)
VIEW_SCRIPTS := flow/view_corners.tcl $(COMMON)

# The check reads the kit's cell and SRAM LEFs for the antenna figures of every cell pin.
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_CELL_LEFS := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
		$(firstword $(wildcard $(KIT_PLATFORM)/lef/$(macro).lef) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))

view_env = FLOW_BUILD=$(abspath $(BUILD)) FLOW_NETLIST=$(abspath $(NETLIST)) THREADS=$(VIEW_THREADS) VIEWS_DIR=$(VIEWS)
view_layout = $(view_env) laypnr -exit $(1)
view_timer = $(view_env) sta -no_init -no_splash -threads $(VIEW_THREADS) -exit $(1)
view_logged = $(1) > $(VIEWS)/$(2).log 2>&1 || (tail -25 $(VIEWS)/$(2).log; false)

check_views = python3 flow/check_views.py --def $(FINAL)/$(TOP).def --lef $(VIEWS)/$(TOP).lef \
	$(addprefix --cell-lef ,$(VIEW_CELL_LEFS)) \
	$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/$(TOP)_$(corner).lib \
		$(VIEWS)/timing_block_$(corner).txt $(VIEWS)/timing_model_$(corner).txt)

.PHONY: views check-views

views: $(VIEWS)/$(TOP).gds $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SDC) $(VIEW_TIMING)
	$(check_views) | tee $(VIEWS)/check_views.log

# The check reads only built files, so that it can run on a damaged copy of them.
check-views:
	$(check_views)

$(VIEWS):
	mkdir -p $@

# GDS
$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).gds | $(VIEWS)
	ln -sfn $$(realpath -s --relative-to=$(VIEWS) $<) $@

# NETLIST, ABSTRACT AND PARASITICS
$(VIEW_LAYOUT) &: $(FINAL)/$(TOP).def flow/view_layout.tcl $(COMMON) | $(VIEWS)
	$(call view_logged,$(call view_layout,flow/view_layout.tcl),view_layout)
	@grep '^abstract:' $(VIEWS)/view_layout.log

# TIMING MODELS
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef flow/view_timing.tcl $(VIEW_SCRIPTS)
	$(call view_logged,VIEW_CORNER=$* $(call view_layout,flow/view_timing.tcl),view_timing_$*)

# CONSTRAINTS
$(VIEWS)/$(TOP)_%.sdc: $(FINAL)/$(TOP).def constraints/$(TOP)_%.sdc flow/view_sdc.tcl $(COMMON) | $(VIEWS)
	$(call view_logged,VIEW_MODE=$* $(call view_layout,flow/view_sdc.tcl),view_sdc_$*)

# TIMING OF THE BLOCK AND OF ITS MODEL
$(VIEWS)/timing_block_%.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef flow/view_reference.tcl $(VIEW_SCRIPTS)
	rm -f $@
	$(call view_logged,VIEW_CORNER=$* VIEW_TARGET=block $(call view_timer,flow/view_reference.tcl),timing_block_$*)
	@test -s $@ || (tail -25 $(VIEWS)/timing_block_$*.log; false)

$(VIEWS)/timing_model_%.txt: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).v flow/view_reference.tcl $(VIEW_SCRIPTS)
	rm -f $@
	$(call view_logged,VIEW_CORNER=$* VIEW_TARGET=model $(call view_timer,flow/view_reference.tcl),timing_model_$*)
	@test -s $@ || (tail -25 $(VIEWS)/timing_model_$*.log; false)
