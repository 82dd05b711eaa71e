TOP := demod
PARAMETERS ?= BINS=24
THREADS ?= 4
BUILD ?= build/flow
RTL_SOURCES ?= $(wildcard rtl/*.sv)
FUNC_SDC := constraints/demod_func.sdc

NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT := $(BUILD)/layout
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)

SHELL := bash
.SHELLFLAGS := -o pipefail -c

include tools/flow.mk

.PHONY: synth floorplan global place picture check clean FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT)/5_power.odb
global: $(LAYOUT)/6_global.odb
place: $(LAYOUT)/8_placed.odb
picture: $(BUILD)/placed.png

# RESTARTS
# A stage runs again only when the content of one of its inputs has changed. Each stage keeps the checksums
# of its inputs, and the file is rewritten, and so dated anew, only when they differ.
remember = (md5sum $(2); echo '$(3)') > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# run a step with its log; show the end of the log when it fails
logged = $(1) > $(LOGS)/$(2).log 2>&1 || (tail -25 $(LOGS)/$(2).log; false)

$(SUMS) $(LOGS) $(REPORTS) $(LAYOUT):
	mkdir -p $@

DIRECTORIES := | $(SUMS) $(LOGS) $(REPORTS) $(LAYOUT)

# SYNTHESIS
$(SUMS)/synth.sum: $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl FORCE $(DIRECTORIES)
	@$(call remember,$@,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl,$(PARAMETERS) $(RTL_SOURCES))

$(NETLIST): $(SUMS)/synth.sum
	$(call logged,$(synthesize),synth)
	@cat $(BUILD)/synth/counts.txt

# LAYOUT STAGES
$(SUMS)/floorplan.sum: $(NETLIST) flow/floorplan.tcl $(COMMON) FORCE $(DIRECTORIES)
	@$(call remember,$@,$(NETLIST) flow/floorplan.tcl $(COMMON))

$(LAYOUT)/1_floorplan.odb: $(SUMS)/floorplan.sum
	$(call logged,$(call lay_out,flow/floorplan.tcl),floorplan)

$(SUMS)/macros.sum: $(LAYOUT)/1_floorplan.odb flow/macros.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/1_floorplan.odb flow/macros.tcl $(COMMON))

$(LAYOUT)/2_macros.odb: $(SUMS)/macros.sum
	$(call logged,$(call lay_out,flow/macros.tcl),macros)

$(SUMS)/pins.sum: $(LAYOUT)/2_macros.odb flow/pins.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/2_macros.odb flow/pins.tcl $(COMMON))

$(LAYOUT)/3_pins.odb: $(SUMS)/pins.sum
	$(call logged,$(call lay_out,flow/pins.tcl),pins)

$(SUMS)/scan_swap.sum: $(LAYOUT)/3_pins.odb flow/scan_swap.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/3_pins.odb flow/scan_swap.tcl $(COMMON))

$(LAYOUT)/4_scan.odb: $(SUMS)/scan_swap.sum
	$(call logged,$(call lay_out,flow/scan_swap.tcl),scan_swap)

$(SUMS)/power.sum: $(LAYOUT)/4_scan.odb flow/power.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/4_scan.odb flow/power.tcl $(COMMON))

$(LAYOUT)/5_power.odb: $(SUMS)/power.sum
	$(call logged,$(call lay_out,flow/power.tcl),power)

$(SUMS)/global_place.sum: $(LAYOUT)/5_power.odb flow/global_place.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/5_power.odb flow/global_place.tcl $(COMMON))

$(LAYOUT)/6_global.odb: $(SUMS)/global_place.sum
	$(call logged,$(call lay_out,flow/global_place.tcl),global_place)

$(SUMS)/scan_stitch.sum: $(LAYOUT)/6_global.odb flow/scan_stitch.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/6_global.odb flow/scan_stitch.tcl $(COMMON))

$(LAYOUT)/7_stitch.odb: $(SUMS)/scan_stitch.sum
	$(call logged,$(call lay_out,flow/scan_stitch.tcl),scan_stitch)

$(SUMS)/detail_place.sum: $(LAYOUT)/7_stitch.odb flow/detail_place.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/7_stitch.odb flow/detail_place.tcl $(COMMON))

$(LAYOUT)/8_placed.odb: $(SUMS)/detail_place.sum
	$(call logged,$(call lay_out,flow/detail_place.tcl),detail_place)
	@head -3 $(REPORTS)/placed_timing.rpt

# PICTURE AND CHECKS
$(SUMS)/picture.sum: $(LAYOUT)/8_placed.odb flow/picture.tcl flow/settings.tcl FORCE
	@$(call remember,$@,$(LAYOUT)/8_placed.def flow/picture.tcl flow/settings.tcl)

$(BUILD)/placed.png: $(SUMS)/picture.sum
	$(call logged,$(call draw,flow/picture.tcl),picture)

check: $(LAYOUT)/8_placed.odb
	$(call logged,$(call lay_out,flow/check_shift.tcl),check_shift)
	$(call lay_out,flow/check_floorplan.tcl) 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(pass|FAIL|     |chain|utilization|[0-9]+ passed)'

clean:
	rm -rf $(BUILD)/synth $(LAYOUT) $(SUMS) $(LOGS) $(REPORTS) $(BUILD)/placed.png
include tools/sim.mk
