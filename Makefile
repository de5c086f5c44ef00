# Tradewind-MOS build

BUILD := build/flow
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
$(eval $(call content_stamp,place,flow/place.tcl flow/picture.tcl flow/constraints.tcl flow/reports.tcl $(SDC) $(FLOW_SETUP)))
$(eval $(call content_stamp,cts,flow/cts.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,route_global,flow/route_global.tcl flow/picture.tcl $(SDC) $(CORNER_SETUP)))
$(eval $(call content_stamp,route,flow/route.tcl flow/platform.tcl))
$(eval $(call content_stamp,extract,flow/extract.tcl flow/platform.tcl))
$(eval $(call content_stamp,eco,flow/eco.tcl $(SDC) $(CORNER_SETUP)))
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

# Timing ECO on the routed database, with its own extraction. It has not been
# run to its end yet, so finish still reads the routed database.
$(BUILD)/route.spef: $(BUILD)/route.odb $(STAMPS)/extract.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/extract.log flow/extract.tcl

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route.spef $(STAMPS)/eco.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl

# The final database comes with its DEF, netlist and extracted parasitics
$(BUILD)/final.odb: $(BUILD)/route.odb $(STAMPS)/finish.md5
	$(TIMED) $(OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds.md5
	$(TIMED) klayout -zz -r flow/gds.py -rd def_path=$(BUILD)/final.def -rd gds_path=$@ > $(BUILD)/gds.log 2>&1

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
SIGNOFF_CORES := 8

.PHONY: ci ci-model ci-function ci-early
ci:
	$(MAKE) ci-model
	$(MAKE) -j 2 ci-function ci-flow REPAIR_CALLS=1
	$(MAKE) ci-early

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
