# rmsc build

DESIGN := rmsc
PROJECT_ROOT := $(CURDIR)
BUILD := build/$(DESIGN)
export FLOW_HOME ?= /opt/orfs/flow
# Release 2.0 is the compact derivative; releases 1.0 to 1.5 build the variant base from their own commits.
FLOW_VARIANT := compact

include tools/tools.mk

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout is timed at the 1.25 GHz grade; the 1.1 GHz grade reads rmsc_func.sdc alone.
FUNC_SDC := constraints/rmsc_1250mhz_func.sdc
FUNC_SDC_1100 := constraints/rmsc_func.sdc
SHIFT_SDC := constraints/rmsc_shift.sdc
CAPTURE_SDC := constraints/rmsc_capture.sdc
FLOW_SDC := constraints/rmsc_flow.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
STAMP := python3 scripts/stamp.py

.PHONY: all synth floorplan place early check-floorplan check-floorplan-fails equivalence picture clean FORCE
.PHONY: cts grt route final layout clock-report hold-report routed-picture floorplan-picture pin-table unit-report
all: place check-floorplan early equivalence picture
layout: final own-slices clock-report routed-picture

# Stamp each stage by the content of its inputs
$(BUILD)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(FUNC_SDC_1100) tools/synth.tcl tools/tools.mk

$(BUILD)/floorplan.sha: $(BUILD)/synth.sha FORCE
	@$(STAMP) $@ $< $(FLOW_SDC) $(FUNC_SDC) $(FUNC_SDC_1100) flow/config.mk tools/tools.mk \
	  scripts/outline.tcl scripts/floorplan_geometry.tcl scripts/pins.tcl scripts/scan_swap.tcl \
	  scripts/macros.tcl scripts/check_macros.tcl scripts/pdn.tcl scripts/check_supplies.tcl scripts/layer_rc.tcl

$(BUILD)/place.sha: $(BUILD)/floorplan.sha FORCE
	@$(STAMP) $@ $< scripts/check_constraints.tcl scripts/post_global_place.tcl scripts/slices.tcl \
	  scripts/scan_stitch.tcl scripts/spares.tcl scripts/repair_placed.tcl scripts/check_slices.tcl scripts/check_placed.tcl \
	  scripts/report_placed.tcl $(SHIFT_SDC)

$(BUILD)/cts.sha: $(BUILD)/place.sha FORCE
	@$(STAMP) $@ $< scripts/cts_pre.tcl scripts/cts_post.tcl scripts/sram_clocks.tcl scripts/clock_spread.tcl scripts/scan_order.tcl scripts/clock_pad.tcl scripts/clock_groups.tcl \
	  scripts/report_corners.tcl tools/estimates.tcl

$(BUILD)/grt.sha: $(BUILD)/cts.sha FORCE
	@$(STAMP) $@ $< scripts/grt_post.tcl scripts/report_congestion.tcl scripts/report_corners.tcl scripts/clock_spread.tcl

$(BUILD)/route.sha: $(BUILD)/grt.sha FORCE
	@$(STAMP) $@ $< tools/eco_routed.tcl scripts/clock_pad.tcl scripts/read_routed_rc.tcl scripts/extract_rc.tcl scripts/report_corners.tcl scripts/clock_spread.tcl

$(BUILD)/final.sha: $(BUILD)/route.sha FORCE
	@$(STAMP) $@ $< scripts/final_timing.tcl scripts/read_routed_rc.tcl scripts/extract_rc.tcl scripts/report_corners.tcl scripts/clock_spread.tcl

# Synthesis at the slow corner
synth: $(SYNTH_DIR)/done
$(SYNTH_DIR)/done: $(BUILD)/synth.sha
	rm -rf $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES),$(FUNC_SDC))
	touch $@

# Floorplan: outline, pins, scan flops, macros, taps and grid
floorplan: $(BUILD)/floorplan.done
$(BUILD)/floorplan.done: $(BUILD)/floorplan.sha $(SYNTH_DIR)/done
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call check_constraint_names,$(ORFS_LOGS)/1_synth.log)
	touch $@

# Placement: global, scan stitching, repair and detailed
place: $(BUILD)/place.done
$(BUILD)/place.done: $(BUILD)/place.sha $(BUILD)/floorplan.done
	$(ORFS) do-place
	$(call run_placed_timing,$(ORFS_RESULTS)/3_place.odb,$(FUNC_SDC),$(BUILD)/placed_func.rpt)
	$(call run_placed_timing,$(ORFS_RESULTS)/3_place.odb,$(SHIFT_SDC),$(BUILD)/placed_shift.rpt)
	touch $@

# Clock tree: one tree from clk, SRAM clocks hung on it, setup and hold repair
cts: $(BUILD)/cts.done
$(BUILD)/cts.done: $(BUILD)/cts.sha $(BUILD)/place.done
	$(ORFS) do-cts
	grep -E "^(SRAM clocks|corner)" $(ORFS_LOGS)/4_1_cts.log
	touch $@

# Global route, with repair and the congestion over the line buffer
grt: $(BUILD)/grt.done
$(BUILD)/grt.done: $(BUILD)/grt.sha $(BUILD)/cts.done
	$(ORFS) do-grt
	grep -E "^(Congestion|corner)" $(ORFS_LOGS)/5_1_grt.log
	touch $@

# Detailed route and filler cells
route: $(BUILD)/route.done
$(BUILD)/route.done: $(BUILD)/route.sha $(BUILD)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call count_router_markers,$(ORFS_REPORTS)/5_route_drc.rpt)
	touch $@

# Final database, DEF, netlist, parasitics, timing at both corners and GDS
final: $(BUILD)/final.done
$(BUILD)/final.done: $(BUILD)/final.sha $(BUILD)/route.done
	$(ORFS) do-finish do-gds
	grep -E "^corner" $(ORFS_LOGS)/6_report.log
	touch $@

# Insertion delay and skew of the routed tree at both corners
clock-report: $(BUILD)/final.done
	$(call run_clock_report,$(ORFS_RESULTS)/6_final.odb,$(ORFS_RESULTS)/6_final.spef,$(BUILD)/clock.rpt)

# Hold buffers of the routed layout by the path they repair, in both modes
hold-report: $(BUILD)/final.done
	$(call run_hold_report,$(ORFS_RESULTS)/6_final.odb,$(ORFS_RESULTS)/6_final.spef,$(BUILD)/hold_buffers.rpt)

# Picture of the routed layout
routed-picture: $(BUILD)/routed.png
$(BUILD)/routed.png: $(BUILD)/final.done scripts/picture.tcl
	PICTURE_RESOLUTION=0.5 $(call run_picture,$(ORFS_RESULTS)/6_final.def,$@)

# Floorplan picture of a DEF, cells coloured by unit: $(1) DEF, $(2) PNG, $(3) more options
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
define run_floorplan_picture
	$(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(1) --lef $(PICTURE_LEFS) --png $(2) $(3) > $(2).log 2>&1 \
	  || (tail $(2).log; exit 1)
	grep -E "^(unit|wires|cells|Wrote)" $(2).log
endef

# Floorplan picture of the routed layout, cells coloured by unit
floorplan-picture: $(BUILD)/floorplan.png
$(BUILD)/floorplan.png: $(BUILD)/final.done scripts/floorplan_picture.py
	$(call run_floorplan_picture,$(ORFS_RESULTS)/6_final.def,$@)

# Unit places, the registers that pull them and the wire by unit, on the routed layout
unit-report: $(BUILD)/units.rpt
$(BUILD)/units.rpt: $(BUILD)/final.done scripts/report_units.py
	$(PICTURE_PYTHON) scripts/report_units.py --def $(ORFS_RESULTS)/6_final.def --lef $(PICTURE_LEFS) > $@ 2>&1 \
	  || (tail $@; exit 1)
	grep -E "^(unit|wire total|slvt)" $@

# Pin table of the routed layout
pin-table: $(BUILD)/pins.rst
$(BUILD)/pins.rst: $(BUILD)/final.done scripts/pin_table.py
	python3 scripts/pin_table.py --def $(ORFS_RESULTS)/6_final.def --out $@

# Floorplan and scan targets on the placed design
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --netlist $(SYNTH_NETLIST) --config flow/config.mk \
  --limits signoff/rmsc_compact.limits.toml --lef $(LEFS) --def
check-floorplan: $(BUILD)/place.done
	$(CHECK_FLOORPLAN) $(ORFS_RESULTS)/3_place.def

# Show the check failing on a copy with u_kt0 turned by 90 degrees, on one with the scan flops of
# the westmost 30 um moved by 200 um to the east, and on one in the outline of release 1.x
MOVE_COLUMN := /^ *- [^ ]+ SDFH.*PLACED \( [0-9]+ / && $$(NF-4) < 30000 { $$(NF-4) += 200000 } { print }
check-floorplan-fails: $(BUILD)/place.done
	sed -E 's/^( *- \S*u_kt0\S* fakeram7_64x256 .*\) )N ;/\1W ;/' $(ORFS_RESULTS)/3_place.def > $(BUILD)/turned_kt0.def
	grep -q "u_kt0.* W ;" $(BUILD)/turned_kt0.def
	! $(CHECK_FLOORPLAN) $(BUILD)/turned_kt0.def > $(BUILD)/turned_kt0.log
	grep "FAIL  u_kt0 orientation R90" $(BUILD)/turned_kt0.log
	grep "FAIL  every macro in R0, MY, MX or R180" $(BUILD)/turned_kt0.log
	awk '$(MOVE_COLUMN)' $(ORFS_RESULTS)/3_place.def > $(BUILD)/moved_column.def
	! $(CHECK_FLOORPLAN) $(BUILD)/moved_column.def > $(BUILD)/moved_column.log
	grep "FAIL  chains in their own columns" $(BUILD)/moved_column.log
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 272160 136080 ) ;/' $(ORFS_RESULTS)/3_place.def > $(BUILD)/outline_1x.def
	! $(CHECK_FLOORPLAN) $(BUILD)/outline_1x.def > $(BUILD)/outline_1x.log
	grep "FAIL  die area 37035.5 um2" $(BUILD)/outline_1x.log
	grep "FAIL  die is the largest 2:1 die" $(BUILD)/outline_1x.log

# Early sign-off on the synthesized netlist and on the placed layout
# Both grades of the compact derivative: 1.25 GHz (rmsc_compact_1250mhz) and 1.1 GHz (rmsc_compact)
early: $(BUILD)/place.done
	$(SIGNOFF) run signoff/rmsc_compact_1250mhz.toml --early $(SYNTH_NETLIST) --out build/signoff/early_1250mhz_synth
	$(SIGNOFF) run signoff/rmsc_compact_1250mhz.toml --early $(ORFS_RESULTS)/3_place.def --out build/signoff/early_1250mhz_place
	$(SIGNOFF) run signoff/rmsc_compact.toml --early $(SYNTH_NETLIST) --out build/signoff/early_1100mhz_synth
	$(SIGNOFF) run signoff/rmsc_compact.toml --early $(ORFS_RESULTS)/3_place.def --out build/signoff/early_1100mhz_place

# Equivalence of the placed netlist with the RTL, in the build's real folder
equivalence: $(BUILD)/place.done
	$(call run_equivalence,$(realpath $(BUILD))/equivalence)

# Picture of the placed layout
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/place.done scripts/picture.tcl
	$(call run_picture,$(ORFS_RESULTS)/3_place.def,$@)

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration: function, flow to placement, floorplan check, early sign-off, equivalence
.PHONY: ci
ci:
	python3 scripts/ci.py

# Show both class checks of case edges failing with the even step moved to column 501 and no pixel flagged
EDGE_CLASSES := $(BUILD)/edge_classes
.PHONY: edge-classes-fails
edge-classes-fails:
	mkdir -p $(EDGE_CLASSES)
	! python3 model/gen_cases.py --only edges --break --out $(EDGE_CLASSES) > $(EDGE_CLASSES)/edges.log
	grep "^FAIL  edges: stripe 2 against stripe 1 differs at no column" $(EDGE_CLASSES)/edges.log
	grep "^FAIL  edges: stripe 3 against stripe 2 differs at no column" $(EDGE_CLASSES)/edges.log

# Unit benches, each on every RTL file, the SRAM models and the clock-gate model
# Each bench holds its unit's pipeline depth, so a re-pipelined unit changes only that constant.
UNIT_BENCHES := $(wildcard tb/unit/*_tb.sv)
UNIT_DIR := $(BUILD)/unit
.PHONY: unit-benches
unit-benches:
	mkdir -p $(UNIT_DIR)
	{ echo "+incdir+rtl"; for file in $(RTL_FILES) $(wildcard tb/macros/*.sv tb/cells/*.sv); do echo $$file; done; } \
	  > $(UNIT_DIR)/common.f
	$(foreach bench,$(UNIT_BENCHES),cp $(UNIT_DIR)/common.f $(UNIT_DIR)/$(notdir $(bench:.sv=.f)) && \
	  echo $(bench) >> $(UNIT_DIR)/$(notdir $(bench:.sv=.f)) && \
	  $(call run_unit_bench,$(UNIT_DIR)/$(notdir $(bench:.sv=.f)),$(notdir $(bench:.sv=)),$(UNIT_DIR)/$(notdir $(bench:.sv=.log)));)

# Own checks: scan shift, reset X, SLVT share, bit slices, outline, cells and spares
include scripts/checks.mk

# RTL freeze of release 2.0 against the patched RTL of release 1.5
include scripts/freeze.mk

# Hand-off views: GDS, abstract, timing models, netlists, parasitics, constraints and slices
include scripts/handoff.mk

# Hold at FF against sign-off, term by term, after a whole sign-off run
# The failing demonstration compares the router's own extraction, which reads up to 3.8 ps better.
SIGNOFF_OUT := build/signoff/$(DESIGN)_compact_1250mhz
.PHONY: hold-terms hold-terms-fails
hold-terms:
	$(call run_hold_terms,$(ORFS_RESULTS)/6_final_rc.spef,$(BUILD)/hold_terms)

hold-terms-fails:
	! $(MAKE) --no-print-directory hold-terms-router > $(BUILD)/hold_terms_router.log 2>&1
	grep -E "^FAIL: largest slack difference" $(BUILD)/hold_terms_router.log

.PHONY: hold-terms-router
hold-terms-router:
	$(call run_hold_terms,$(ORFS_RESULTS)/6_final.spef,$(BUILD)/hold_terms_router)

# Metal-only ECO on the routed release, from a patch in eco/
include eco/eco.mk

# Sign-off of release 2.0: the layout to GDS, then the sign-off command at both grades on the same layout,
# the own checks, the RTL freeze and its proof, the hold comparison, the hand-off views and their comparison
# with sign-off
# The two grades run side by side, which peaks at about 22 GB, and each prints its log when it ends.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a passing run.
.PHONY: signoff
signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/rmsc_compact_1250mhz.toml -j 7 $(SIGNOFF_ARGS) > build/signoff_1250mhz.log 2>&1 & first=$$!; \
	sleep 60; \
	$(SIGNOFF) run signoff/rmsc_compact.toml -j 7 $(SIGNOFF_ARGS) > build/signoff_1100mhz.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	cat build/signoff_1250mhz.log; \
	wait $$second || status=1; \
	cat build/signoff_1100mhz.log; \
	$(MAKE) --no-print-directory hold-terms hold-terms-fails || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory rtl-freeze rtl-freeze-equivalence rtl-freeze-equivalence-fails || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-compare handoff-compare-fails || status=1; \
	exit $$status
