TOP := demod
PARAMETERS ?= BINS=24
THREADS ?= 8
BUILD ?= build/flow
RTL_SOURCES ?= $(wildcard rtl/*.sv)
FUNC_SDC := constraints/demod_func.sdc

NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT := $(BUILD)/layout
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
FINAL := $(BUILD)/final
COMMON := flow/common.tcl flow/settings.tcl tools/layout.tcl $(FUNC_SDC)

SHELL := bash
.SHELLFLAGS := -o pipefail -c

include tools/flow.mk

.PHONY: synth floorplan global place cts global_route route gds picture pictures clock_report clock-check census sram-paths clock-levels check \
	equiv equiv-final ci-flow \
	signoff-early ci ci-signoff signoff clean FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT)/5_power.odb
global: $(LAYOUT)/6_global.odb
place: $(LAYOUT)/8_placed.odb
cts: $(LAYOUT)/9_cts.odb
global_route: $(LAYOUT)/10_global_route.odb
route: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds
picture: $(BUILD)/placed.png
pictures: $(BUILD)/placed.png $(BUILD)/routed.png
clock_report: $(REPORTS)/clock.rpt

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

$(SUMS)/pins.sum: $(LAYOUT)/2_macros.odb flow/pins.tcl flow/pin_places.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/2_macros.odb flow/pins.tcl flow/pin_places.tcl $(COMMON))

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

$(SUMS)/spares.sum: $(LAYOUT)/7_stitch.odb flow/spares.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/7_stitch.odb flow/spares.tcl $(COMMON))

$(LAYOUT)/7_spares.odb: $(SUMS)/spares.sum
	$(call logged,$(call lay_out,flow/spares.tcl),spares)
	@tail -1 $(REPORTS)/spares.rpt

$(SUMS)/detail_place.sum: $(LAYOUT)/7_spares.odb flow/detail_place.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/7_spares.odb flow/detail_place.tcl $(COMMON))

$(LAYOUT)/8_placed.odb: $(SUMS)/detail_place.sum
	$(call logged,$(call lay_out,flow/detail_place.tcl),detail_place)
	@head -3 $(REPORTS)/placed_timing.rpt

$(SUMS)/cts.sum: $(LAYOUT)/8_placed.odb flow/cts.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/8_placed.odb flow/cts.tcl $(COMMON))

$(LAYOUT)/9_cts.odb: $(SUMS)/cts.sum
	$(call logged,$(call lay_out,flow/cts.tcl),cts)
	@head -3 $(REPORTS)/cts_timing.rpt

$(SUMS)/global_route.sum: $(LAYOUT)/9_cts.odb flow/global_route.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/9_cts.odb flow/global_route.tcl $(COMMON))

$(LAYOUT)/10_global_route.odb: $(SUMS)/global_route.sum
	$(call logged,$(call lay_out,flow/global_route.tcl),global_route)
	@head -3 $(REPORTS)/global_route_timing.rpt

$(SUMS)/route.sum: $(LAYOUT)/10_global_route.odb flow/route.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/10_global_route.odb flow/route.tcl $(COMMON))

$(LAYOUT)/11_route.odb: $(SUMS)/route.sum
	$(call logged,$(call lay_out,flow/route.tcl),route)
	@head -3 $(REPORTS)/route_timing.rpt

# The last misses, as the sign-off reads them, are repaired on the routed database.
$(SUMS)/eco.sum: $(LAYOUT)/11_route.odb flow/eco.tcl $(COMMON) FORCE
	@$(call remember,$@,$(LAYOUT)/11_route.odb flow/eco.tcl $(COMMON))

$(FINAL)/$(TOP).def: $(SUMS)/eco.sum
	$(call logged,$(call lay_out,flow/eco.tcl),eco)
	@grep -A4 '^worst slack max' $(REPORTS)/eco_timing.rpt | head -5

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts.
$(SUMS)/gds.sum: $(FINAL)/$(TOP).def flow/gds.py FORCE
	@$(call remember,$@,$(FINAL)/$(TOP).def flow/gds.py)

$(FINAL)/$(TOP).gds: $(SUMS)/gds.sum
	$(call logged,klayout -zz -r flow/gds.py -rd def_file=$(FINAL)/$(TOP).def -rd gds_file=$@ -rd design_name=$(TOP),gds)

# REPORTS
# The clock report reads the routed block on the routed repair's parasitics, prints every sink, each SRAM
# against its planned arrival and the idle trees against theirs, and fails where the plan is missed.
$(REPORTS)/clock.rpt: $(FINAL)/$(TOP).def flow/clock_report.tcl
	$(call logged,$(call lay_out,flow/clock_report.tcl),clock_report) || (cat $@; false)
	@cat $@

# The same report on the routed block as it stands, without rebuilding it.
clock-check:
	$(call logged,$(call lay_out,flow/clock_report.tcl),clock_report) || (cat $(REPORTS)/clock.rpt; false)
	@tail -3 $(REPORTS)/clock.rpt

# The SRAMs' paths on a routed stage, before the routed repair pads them unless STAGE names another.
STAGE ?= 11_route
sram-paths: $(LAYOUT)/$(STAGE).odb flow/sram_paths.tcl
	$(call logged,SRAM_PATHS_STAGE=$(STAGE) $(call lay_out,flow/sram_paths.tcl),sram_paths)
	@cat $(REPORTS)/sram_paths_$(STAGE).rpt

# The clock trees level by level, on the routed repair's stage unless LEVELS_STAGE names another.
LEVELS_STAGE ?= 12_eco
clock-levels: $(LAYOUT)/$(LEVELS_STAGE).odb flow/clock_levels.tcl
	$(call logged,LEVELS_STAGE=$(LEVELS_STAGE) $(call lay_out,flow/clock_levels.tcl),clock_levels)
	@grep -A3 '^CLK SINKS' $(REPORTS)/clock_levels_$(LEVELS_STAGE).rpt

# Cells that the layout steps put in, by class and stage, with the hold cells by the endpoint they pad.
census: $(REPORTS)/census.rpt

$(REPORTS)/census.rpt: $(FINAL)/$(TOP).def flow/repair_census.py flow/hold_census.tcl
	$(call logged,$(call lay_out,flow/hold_census.tcl),hold_census)
	python3 flow/repair_census.py --layout $(LAYOUT) --final $(FINAL)/$(TOP).def \
		--hold $(REPORTS)/hold_census.rpt --out $@ > /dev/null
	@cat $@

# PICTURES
$(SUMS)/picture.sum: $(LAYOUT)/8_placed.odb flow/picture.tcl flow/settings.tcl FORCE
	@$(call remember,$@,$(LAYOUT)/8_placed.def flow/picture.tcl flow/settings.tcl)

$(BUILD)/placed.png: $(SUMS)/picture.sum
	$(call logged,PICTURE_DEF=$(LAYOUT)/8_placed.def PICTURE=$@ PICTURE_HIDDEN='Metal1 Metal2 Metal3 Metal4 TopMetal2' \
		$(call draw,flow/picture.tcl),picture)

# The routed picture shows the wires on Metal2 to Metal5 and the spare clusters as white boxes.
$(SUMS)/routed_picture.sum: $(FINAL)/$(TOP).gds flow/routed_picture.py FORCE
	@$(call remember,$@,$(FINAL)/$(TOP).gds $(FINAL)/$(TOP).def flow/routed_picture.py)

$(BUILD)/routed.png: $(SUMS)/routed_picture.sum
	$(call logged,klayout -zz -r flow/routed_picture.py -rd gds_file=$(FINAL)/$(TOP).gds \
		-rd def_file=$(FINAL)/$(TOP).def -rd picture=$@,routed_picture)

# CHECKS
# CHECK_STAGE names the database that the floorplan and shift checks read.
CHECK_STAGE ?= 8_placed

check: $(LAYOUT)/$(CHECK_STAGE).odb
	$(call logged,CHECK_DB=$(abspath $(LAYOUT)/$(CHECK_STAGE).odb) $(call lay_out,flow/check_shift.tcl),check_shift)
	CHECK_DB=$(abspath $(LAYOUT)/$(CHECK_STAGE).odb) $(call lay_out,flow/check_floorplan.tcl) 2>&1 \
		| tee $(LOGS)/check_floorplan.log | grep -E '^(pass|FAIL|     |chain|utilization|[0-9]+ passed)'

# EQUIVALENCE
# The stitched netlist after global placement against the RTL.
equiv: $(LAYOUT)/7_stitch.odb
	mkdir -p $(BUILD)/equiv/in
	$(call logged,$(equiv_netlist),equiv_netlist)
	$(call logged,$(equiv_reference),equiv_reference)
	$(call logged,$(equivalence),equiv)
	@tail -3 $(LOGS)/equiv.log

# The routed block's netlist against the RTL, spare cells included.
equiv-final: $(FINAL)/$(TOP).odb
	mkdir -p $(BUILD)/equiv/in
	$(call logged,EQUIV_STAGE=final $(equiv_netlist),equiv_netlist)
	$(call logged,$(equiv_reference),equiv_reference)
	$(call logged,$(equivalence),equiv)
	@tail -3 $(LOGS)/equiv.log

# The sign-off's early checks on the placed DEF, in a folder of their own.
signoff-early: $(LAYOUT)/$(CHECK_STAGE).odb
	signoff run signoff/$(TOP).toml --early $(LAYOUT)/$(CHECK_STAGE).def --out $(BUILD)/so_early \
		> $(LOGS)/signoff_early.log 2>&1 || (tail -40 $(LOGS)/signoff_early.log; false)
	@tail -3 $(LOGS)/signoff_early.log

# CI runs the flow through detailed placement, because keep-outs hold only for legal places, with its checks,
# the sign-off's early checks and the equivalence check of the stitched netlist after global placement.
ci-flow: check signoff-early equiv

# CONTINUOUS INTEGRATION
# The sign-off's checks of the sources and the bench, beside the flow through placement.
SIGNOFF_CI := $(BUILD)/so_ci

ci-signoff:
	mkdir -p $(LOGS)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI) \
		> $(LOGS)/signoff_ci.log 2>&1 || (tail -40 $(LOGS)/signoff_ci.log; false)
	@grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(LOGS)/signoff_ci.log

ci: ci-signoff ci-flow bench

# SIGN-OFF
# Every result from the sources: the flow to GDS, the whole sign-off and the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/so_full

signoff: gds netlist views
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF)' $(LOGS)/signoff.log; exit $$status
	$(MAKE) check CHECK_STAGE=8_placed
	$(MAKE) scan-sim four-state power-ratio bench30 clock_report census check-pins equiv-final

clean:
	rm -rf $(BUILD)/synth $(LAYOUT) $(SUMS) $(LOGS) $(REPORTS) $(FINAL) $(BUILD)/equiv $(BUILD)/placed.png \
		$(BUILD)/routed.png
include tools/sim.mk
include tools/checks.mk
include tools/views.mk

# PIN TABLE
# The outline, pin and supply tables of the integration notes are written from the routed DEF.
.PHONY: pin-table
pin-table: $(FINAL)/$(TOP).def flow/pin_table.py
	python3 flow/pin_table.py --def $< --doc doc/integration.rst

# PIN CHECK
# The built abstract keeps the signal pins of release 1.4 (commit cfd8d99), shape for shape.
RELEASED_PINS := cfd8d99
.PHONY: check-pins
check-pins: $(VIEWS)/$(TOP).lef flow/pin_places.py
	git show $(RELEASED_PINS):views/$(TOP).lef > $(VIEWS)/released_1.4.lef
	python3 flow/pin_places.py --lef $(VIEWS)/released_1.4.lef --release 1.4 --check $(VIEWS)/$(TOP).lef
