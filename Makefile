# Tradewind-MOS build

# CI places for its structural checks alone (CI_PLACEMENT=1), in a folder of its
# own, because the content stamps can't tell that placement from the real one.
ifeq ($(CI_PLACEMENT),1)
BUILD := build/ci
else
BUILD := build/flow
endif
STAMPS = $(BUILD)/stamps
THREADS := 6
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIMED := /usr/bin/time -f '%e s elapsed, %M kB peak'

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc constraints/common.tcl
FLOW_SETUP := flow/platform.tcl flow/load.tcl
CORNER_SETUP := flow/platform.tcl flow/corners.tcl flow/constraints.tcl flow/reports.tcl

export BUILD_DIR := $(BUILD)
export RTL_FILES

.DELETE_ON_ERROR:
.PHONY: flow synth floorplan pdn sources scan place_global place cts route_global route eco finish gds images ci-flow check-floorplan clean-flow

flow: gds sources

# Physical flow, one database per stage
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
sources: $(BUILD)/power_sources.toml
scan: $(BUILD)/scan.odb
place_global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route_global: $(BUILD)/route_global.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD) $(STAMPS):
	mkdir -p $@

# Content stamps
# A stage runs again when the content of its scripts or sources changes, not
# their dates, so a new checkout next to an old build folder rebuilds nothing.
# Databases that a stage reads from the one before are compared by date.
.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1).md5: FORCE | $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) design.json flow/synth.tcl flow/platform.tcl flow/sync_reset_enable.v))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/pins.tcl flow/picture.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,sources,flow/sources.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,scan,flow/scan_swap.tcl $(FLOW_SETUP)))
$(eval $(call content_stamp,place_global,flow/place_global.tcl flow/scan_stitch.tcl flow/pins.tcl flow/constraints.tcl $(SDC) $(FLOW_SETUP)))
$(eval $(call content_stamp,place,flow/place.tcl flow/broadcast.tcl flow/picture.tcl flow/constraints.tcl flow/reports.tcl $(SDC) $(FLOW_SETUP)))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/branch_trim.tcl flow/hold_mend.tcl flow/useful_skew.tcl flow/clock_slew.tcl flow/tree_reports.tcl flow/shift_hold.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,route_global,flow/route_global.tcl flow/hold_mend.tcl flow/tree_reports.tcl flow/picture.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,route,flow/route.tcl flow/platform.tcl))
$(eval $(call content_stamp,extract,flow/extract.tcl flow/platform.tcl))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/shift_hold.tcl flow/useful_skew.tcl flow/port_delay.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,finish,flow/finish.tcl flow/picture.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,gds,flow/gds.py))

$(BUILD)/synth.v: $(STAMPS)/synth.md5 | $(BUILD)
	$(TIMED) yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(STAMPS)/pdn.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

$(BUILD)/power_sources.toml: $(BUILD)/pdn.odb $(STAMPS)/sources.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/sources.log flow/sources.tcl

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(STAMPS)/scan.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/scan.log flow/scan_swap.tcl

$(BUILD)/place_global.odb: $(BUILD)/scan.odb $(STAMPS)/place_global.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/place_global.log flow/place_global.tcl

$(BUILD)/place.odb: $(BUILD)/place_global.odb $(STAMPS)/place.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/cts.odb: $(BUILD)/place.odb $(STAMPS)/cts.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl

$(BUILD)/route_global.odb: $(BUILD)/cts.odb $(STAMPS)/route_global.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/route_global.log flow/route_global.tcl

$(BUILD)/route.odb: $(BUILD)/route_global.odb $(STAMPS)/route.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/route.log flow/route.tcl

# Timing ECO on the routed database, with its own extraction, in the chain to the
# final database.
$(BUILD)/route.spef: $(BUILD)/route.odb $(STAMPS)/extract.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/extract.log flow/extract.tcl

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route.spef $(STAMPS)/eco.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl

# The final database comes with its DEF, netlist and extracted parasitics
$(BUILD)/final.odb: $(BUILD)/eco.odb $(STAMPS)/finish.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds.md5
	$(TIMED) klayout -zz -r flow/gds.py -rd def_path=$(BUILD)/final.def -rd gds_path=$@ > $(BUILD)/gds.log 2>&1

# Hand-off views
# Every view comes from the final database and its extraction. The kit's rules
# have one process corner, so each corner's SPEF is the same extraction.
VIEWS := build/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift bist
export VIEWS_DIR := $(VIEWS)

.PHONY: views
views: $(VIEWS)/tradewind.gds $(VIEWS)/tradewind.lef $(VIEWS)/tradewind.v \
  $(VIEW_CORNERS:%=$(VIEWS)/tradewind_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/tradewind_%.spef) \
  $(VIEW_MODES:%=$(VIEWS)/tradewind_%.sdc)

$(VIEWS):
	mkdir -p $@

$(eval $(call content_stamp,views,flow/views.tcl flow/platform.tcl))
$(eval $(call content_stamp,view_constraints,flow/view_constraints.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,view_timing,flow/view_timing.tcl flow/platform.tcl flow/constraints.tcl))

$(VIEWS)/tradewind.gds: $(BUILD)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/tradewind.v $(VIEW_CORNERS:%=$(VIEWS)/tradewind_%.spef): $(BUILD)/final.odb | $(VIEWS)
	cp $(BUILD)/final$(suffix $@) $@

$(VIEWS)/tradewind.lef: $(BUILD)/final.odb $(STAMPS)/views.md5 | $(VIEWS)
	$(TIMED) $(OPENROAD) -log $(BUILD)/views.log flow/views.tcl

$(VIEWS)/tradewind_%.sdc: $(BUILD)/final.odb $(STAMPS)/view_constraints.md5 | $(VIEWS)
	VIEW_MODE=$* $(TIMED) $(OPENROAD) -log $(BUILD)/view_constraints_$*.log flow/view_constraints.tcl

$(VIEWS)/tradewind_%.lib: $(VIEWS)/tradewind_func.sdc $(STAMPS)/view_timing.md5
	VIEW_CORNER=$* $(TIMED) $(OPENROAD) -log $(BUILD)/view_timing_$*.log flow/view_timing.tcl

# Bump points for sign-off, committed beside its configuration
.PHONY: power-sources
power-sources: $(BUILD)/power_sources.toml
	cp $(BUILD)/power_sources.toml signoff/tradewind.power.toml

# Layout pictures
images: $(BUILD)/floorplan.png $(BUILD)/place.png

$(BUILD)/%.png: $(BUILD)/%.odb
	klayout -zz -r flow/render.py -rd boxes_path=$(BUILD)/$*.boxes -rd png_path=$@

# Floorplan and scan targets on a placed database
CHECK_DB ?= $(BUILD)/place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# Continuous integration: the flow through placement and its checks
# Global placement overlaps the keep-out until legalization, so the floorplan
# check reads the legalized database.
ci-flow: $(BUILD)/place.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/place.odb

clean-flow:
	rm -rf $(BUILD)

# The README's test command, which CI runs on a clean checkout
# CI's placement makes no timing repair call: the floorplan check holds placed
# utilization to 50.5% within two points, and at commit 1ff8ca3 one call took 13 of
# CI's 36 minutes for 0.3 points. The function checks start beside synthesis, which
# is single-threaded, and the early check reads the global placement, so it runs
# beside legalization.
SIGNOFF_CORES := 8

.PHONY: ci ci-model ci-function ci-early
ci:
	$(MAKE) ci-model
	$(MAKE) -k -j 3 ci-function ci-flow ci-early CI_PLACEMENT=1 REPAIR_CALLS=0

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	signoff run signoff/tradewind.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

ci-early: $(BUILD)/place_global.odb $(BUILD)/power_sources.toml
	signoff run signoff/tradewind.toml --early $(BUILD)/place_global.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# Clock gating and SLVT shares, and the four-state reset simulation
.PHONY: check-gating reset-xsim
check-gating:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(BUILD)/check_gating.log scripts/check_gating.tcl

reset-xsim:
	CHECK_DB=$(CHECK_DB) OUT_DIR=$(BUILD)/reset_xsim scripts/reset_xsim.sh

# Scan shift, SRAM enables in idle, power ratios and hot spot on a netlist.
# With SRAM_BENCH empty the idle check runs on the RTL. The power check's bench
# carries the enable monitors, so SRAM_BENCH=$(CHECKS_DIR)/power/obj/bench
# runs it on that netlist. SPEF empty estimates parasitics from placement.
CHECKS_DIR ?= build/checks
SRAM_BENCH ?=
SPEF ?=
.PHONY: scan-shift sram-idle power-ratio power-breakdown hot-spot
scan-shift:
	CHECK_DB=$(CHECK_DB) OUT_DIR=$(CHECKS_DIR)/scan_shift scripts/scan_shift.sh

sram-idle:
	BENCH=$(SRAM_BENCH) OUT_DIR=$(CHECKS_DIR)/sram_idle scripts/sram_idle.sh

power-ratio:
	CHECK_DB=$(CHECK_DB) SPEF=$(SPEF) OUT_DIR=$(CHECKS_DIR)/power scripts/power_ratio.sh

# By clock-tree level, unit and component, on the windows that power-ratio wrote
power-breakdown:
	CHECK_DB=$(CHECK_DB) SPEF=$(SPEF) OUT_DIR=$(CHECKS_DIR)/power scripts/power_breakdown.sh

hot-spot:
	CHECK_DB=$(CHECK_DB) OUT_DIR=$(CHECKS_DIR)/power scripts/hot_spot.sh

# mdl_seen proof of the pass sequencer, outside CI
.PHONY: formal
formal:
	formal/prove.sh

# Hand-off views read back: the abstract and each corner's model in a test top,
# timed against the block's own port timing
.PHONY: check-views
check-views: views
	VIEWS_DIR=$(VIEWS) OUT_DIR=$(CHECKS_DIR)/views VIEW_CORNERS="$(VIEW_CORNERS)" scripts/check_views.sh

# Whole sign-off run
# The chain to GDS, the sign-off command, the project's own checks on the final
# database, then the hand-off views. Every step runs even when one before it
# fails: each failure is listed in a file, and the target fails at the end if
# any is there.
FINAL_DB := $(BUILD)/final.odb
FAILED := $(BUILD)/signoff_failed.txt
.PHONY: signoff
signoff: flow
	rm -f $(FAILED)
	signoff run signoff/tradewind.toml -j $(SIGNOFF_CORES) --out build/signoff/full || echo signoff >> $(FAILED)
	$(MAKE) check-floorplan CHECK_DB=$(FINAL_DB) || echo check-floorplan >> $(FAILED)
	$(MAKE) check-gating CHECK_DB=$(FINAL_DB) || echo check-gating >> $(FAILED)
	$(MAKE) reset-xsim CHECK_DB=$(FINAL_DB) || echo reset-xsim >> $(FAILED)
	$(MAKE) scan-shift CHECK_DB=$(FINAL_DB) || echo scan-shift >> $(FAILED)
	$(MAKE) power-ratio CHECK_DB=$(FINAL_DB) SPEF=$(BUILD)/final.spef || echo power-ratio >> $(FAILED)
	$(MAKE) hot-spot CHECK_DB=$(FINAL_DB) || echo hot-spot >> $(FAILED)
	$(MAKE) sram-idle SRAM_BENCH=$(CHECKS_DIR)/power/obj/bench || echo sram-idle >> $(FAILED)
	$(MAKE) check-views || echo check-views >> $(FAILED)
	@if [ -s $(FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"

# Placement parasitics against global route on a tree-stage database, path by
# path and net by net: make correlation CHECK_DB=build/flow/cts.odb
.PHONY: correlation
correlation:
	CHECK_DB=$(CHECK_DB) OUT_DIR=$(CHECKS_DIR)/correlation $(OPENROAD) -log $(CHECKS_DIR)/correlation.log scripts/correlation.tcl

# Cell area and signal pins per 5 um bin over a box of the core, by default the
# label table's zone: make density CHECK_DB=build/flow/route.odb
DENSITY_BOX ?= 65 85 125 215
.PHONY: density
density:
	CHECK_DB=$(CHECK_DB) OUT_DIR=$(CHECKS_DIR)/density $(OPENROAD) -log $(CHECKS_DIR)/density.log scripts/cell_density.tcl
	python3 scripts/cell_density.py $(CHECKS_DIR)/density/cells.tsv $(DENSITY_BOX)

# Timing of one unit alone at SS with ideal wires: make unit-timing UNIT=labeler
UNIT ?= labeler
UNIT_DIR = build/unit/$(UNIT)
.PHONY: unit-timing
unit-timing:
	mkdir -p $(UNIT_DIR)
	UNIT=$(UNIT) UNIT_DIR=$(UNIT_DIR) yosys -q -c flow/unit/synth.tcl -l $(UNIT_DIR)/synth.log
	UNIT=$(UNIT) UNIT_DIR=$(UNIT_DIR) sta -no_init -no_splash -exit flow/unit/sta.tcl > $(UNIT_DIR)/sta.log
	grep -m1 'slack' $(UNIT_DIR)/worst.txt
	grep -E 'Number of cells|Chip area' $(UNIT_DIR)/stat.txt | tail -2
