# Hand-off views of the routed block

include tools/handoff.mk

# Views from the final database that make layout left
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STEM = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_UNPADDED = $(HANDOFF_WORK)/unpadded/$(DESIGN)
HANDOFF_FROM = $(addprefix $(ORFS_RESULTS)/,6_final.odb 6_final.gds 3_slices.tsv)
HANDOFF_CORNERS := slow fast
# Mode func1250 times the 1.25 GHz grade and gives the timing models; func1100 the 1.1 GHz grade.
# The scan modes run at the tester's clock at both grades.
HANDOFF_MODES := func1250 func1100 shift capture
HANDOFF_ODB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_LIBS_slow = $(SLOW_TIMING_LIBS)
HANDOFF_LIBS_fast = $(FAST_TIMING_LIBS)
HANDOFF_SDC_func1250 = $(FUNC_SDC)
HANDOFF_SDC_func1100 = $(FUNC_SDC_1100)
HANDOFF_SDC_shift = $(SHIFT_SDC)
HANDOFF_SDC_capture = $(CAPTURE_SDC)

# Loads and transition of the port timing table
PORT_TIMING_ARGS := --slew 20 --load 'e_stream*=10' --load 'scan_out*=5'

# Count scan_en against the budgets of mode capture
# Modes func and shift hold it by case analysis, so it has no margin there, and the table fails
# on a port that the SDC of its mode holds.
PORT_TIMING_MODES = --mode capture scan_en $(HANDOFF_STEM)_capture_slow.sdc $(HANDOFF_STEM)_capture_fast.sdc

HANDOFF_VIEWS = $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib $(HANDOFF_STEM)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM)_$(mode)_$(corner).sdc)) \
  $(addprefix $(HANDOFF_DIR)/,slices.tcl floorplan_geometry.tcl slice_sites.tsv)

HANDOFF_READS := handoff-read-gds handoff-read-views handoff-read-physical \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-$(mode)-$(corner) \
    handoff-read-model-$(mode)-$(corner)))
HANDOFF_JOBS ?= 2

HANDOFF_UNPADDED_READS := \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-unpadded-$(mode)-$(corner)))

.PHONY: handoff handoff-views handoff-read $(HANDOFF_READS) $(HANDOFF_UNPADDED_READS)

# Build every view, read each back and tabulate the port timing
handoff:
	@for file in $(HANDOFF_FROM); do \
	  test -s $$file || { echo "HANDOFF FAIL: $$file is missing, run make layout first"; exit 1; }; \
	done
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-read; then \
	  echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), $$(( $$(date +%s) - start )) s"; \
	  echo "HANDOFF PASS"; \
	else \
	  echo "HANDOFF FAIL"; exit 1; \
	fi

handoff-views: $(HANDOFF_VIEWS)

# Read back every view, in OpenROAD and KLayout, and tabulate the port timing
handoff-read: handoff-views $(HANDOFF_READS)
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "missing view $$view"; exit 1; }; done
	@python3 scripts/port_timing.py $(PORT_TIMING_ARGS) --slow $(HANDOFF_STEM)_slow.lib $(HANDOFF_STEM)_func1250_slow.sdc \
	  --fast $(HANDOFF_STEM)_fast.lib $(HANDOFF_STEM)_func1250_fast.sdc $(PORT_TIMING_MODES) > $(HANDOFF_DIR)/port_timing.txt 2>&1 \
	  || (cat $(HANDOFF_DIR)/port_timing.txt; exit 1)
	@cat $(HANDOFF_DIR)/port_timing.txt

handoff-read-gds: $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef
	$(call run_handoff_read_gds,$(HANDOFF_STEM).gds,$(HANDOFF_STEM).lef,$(HANDOFF_WORK)/read_gds.log)

handoff-read-views: $(HANDOFF_STEM).lef $(HANDOFF_STEM)_slow.lib $(HANDOFF_STEM)_fast.lib $(HANDOFF_WORK)/pins.tsv
	$(call run_handoff_read_views,$(HANDOFF_STEM).lef,$(HANDOFF_STEM)_slow.lib $(HANDOFF_STEM)_fast.lib,$(HANDOFF_WORK)/pins.tsv\
	  ,$(HANDOFF_WORK)/read_views.log)

handoff-read-physical: $(HANDOFF_STEM)_physical.v
	$(call run_handoff_read_netlist,$<,$(SLOW_TIMING_LIBS),,,$(HANDOFF_WORK)/read_physical.log)

define handoff_read_rule
handoff-read-$(1)-$(2): $(HANDOFF_STEM).v $(HANDOFF_STEM)_$(2).spef $(HANDOFF_STEM)_$(1)_$(2).sdc
	$$(call run_handoff_read_netlist,$(HANDOFF_STEM).v,$(HANDOFF_LIBS_$(2)),$(HANDOFF_STEM)_$(2).spef\
	  ,$(HANDOFF_STEM)_$(1)_$(2).sdc,$(HANDOFF_WORK)/read_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read_rule,$(mode),$(corner)))))

# Read each corner's timing model in a parent under each mode's constraints
define handoff_read_model_rule
handoff-read-model-$(1)-$(2): $(HANDOFF_STEM).lef $(HANDOFF_STEM)_$(2).lib $(HANDOFF_STEM)_$(1)_$(2).sdc
	$$(call run_handoff_read_model,$(HANDOFF_STEM).lef,$(HANDOFF_LIBS_$(2)),$(HANDOFF_STEM)_$(2).lib\
	  ,$(HANDOFF_STEM)_$(1)_$(2).sdc,$(HANDOFF_WORK)/model_$(1)_$(2).v,$(HANDOFF_WORK)/read_model_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read_model_rule,$(mode),$(corner)))))

# Copy the GDS as the flow merged it
$(HANDOFF_STEM).gds: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@cp $< $@
	@echo "copied $@"

# Write the abstract and both netlists, and cut the pins out of the abstract's obstructions
$(HANDOFF_WORK)/$(DESIGN)_raw.lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_physical.v $(HANDOFF_WORK)/pins.tsv &: $(HANDOFF_ODB) scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call run_handoff_layout,$<,$(HANDOFF_WORK)/$(DESIGN)_raw.lef,$(HANDOFF_STEM).v,$(HANDOFF_STEM)_physical.v,$(HANDOFF_WORK)/pins.tsv\
	  ,$(HANDOFF_WORK)/layout.log)

$(HANDOFF_STEM).lef: $(HANDOFF_WORK)/$(DESIGN)_raw.lef scripts/handoff_lef.py
	@python3 scripts/handoff_lef.py --tech $(HANDOFF_TECH_LEF) --macro $(DESIGN) --out $@ $<

# Extract each corner with the extractor that sign-off and the routed hold repair use
# The kit's rules hold one model, so both corners get the same parasitics.
$(HANDOFF_STEM)_%.spef: $(ORFS_RESULTS)/6_final.def scripts/extract_rc.tcl
	@mkdir -p $(HANDOFF_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF= \
	ADDITIONAL_LEFS="$(SYNTH_LEFS)" RC_UNITS_LIB=$(firstword $(HANDOFF_LIBS_$*)) RC_DEF=$< RC_SPEF=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/extract_rc.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || (tail $(HANDOFF_WORK)/spef_$*.log; exit 1)
	@echo "spef: $@"

# Write each mode's constraints at each corner, and at the functional mode the timing model's
define handoff_sdc_rule
$(HANDOFF_STEM)_$(1)_$(2).sdc $(if $(filter func1250,$(1)),$(HANDOFF_WORK)/model_$(2).sdc) &: $(HANDOFF_STEM)_$(2).spef $(HANDOFF_SDC_$(1)) \
    $(HANDOFF_STEM).v $(FLOW_SDC) scripts/handoff_sdc.tcl
	$$(call run_handoff_sdc,$(2),$(HANDOFF_LIBS_$(2)),$(HANDOFF_STEM).v,$$<,$(HANDOFF_SDC_$(1)),$(HANDOFF_STEM)_$(1)_$(2).sdc\
	  ,$(HANDOFF_WORK)/sdc_$(1)_$(2).log,$(if $(filter func1250,$(1)),$(FLOW_SDC)),$(if $(filter func1250,$(1)),$(HANDOFF_WORK)/model_$(2).sdc))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Write each corner's timing model in a session of its own
$(HANDOFF_UNPADDED)_%.lib: $(HANDOFF_WORK)/model_%.sdc $(HANDOFF_STEM)_%.spef scripts/handoff_model.tcl
	@mkdir -p $(@D)
	$(call run_handoff_model,$*,$(HANDOFF_LIBS_$*),$(HANDOFF_ODB),$(HANDOFF_STEM)_$*.spef,$<,$(HANDOFF_WORK)/$(DESIGN)_$*_raw.lib\
	  ,$@,$(HANDOFF_WORK)/model_$*.log)

# Read it in a parent under each mode's constraints
define handoff_read_unpadded_rule
handoff-read-unpadded-$(1)-$(2): $(HANDOFF_STEM).lef $(HANDOFF_UNPADDED)_$(2).lib $(HANDOFF_STEM)_$(1)_$(2).sdc
	$$(call run_handoff_read_model,$(HANDOFF_STEM).lef,$(HANDOFF_LIBS_$(2)),$(HANDOFF_UNPADDED)_$(2).lib\
	  ,$(HANDOFF_STEM)_$(1)_$(2).sdc,$(HANDOFF_WORK)/unpadded/model_$(1)_$(2).v,$(HANDOFF_WORK)/read_unpadded_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_read_unpadded_rule,$(mode),$(corner)))))

# Pad each model's checks on inputs, its clock-to-output arcs and its arcs from inputs to outputs,
# setup and hold apart, by the most that its worst path of that kind reads above the netlist's
# under any mode
# The model starts its clock tree from an ideal ramp at the clk pin. Behind the driver that the
# constraints put on that pin, its input setup slacks read 2.3 ps (FF) and 2.4 ps (SS) higher than
# flat timing, because the clock reached the first tree buffer about 2 ps later (run H2).
$(HANDOFF_STEM)_%.lib: $(HANDOFF_UNPADDED)_%.lib scripts/handoff_pad.py \
    $(foreach mode,$(HANDOFF_MODES),handoff-read-$(mode)-% handoff-read-unpadded-$(mode)-%)
	@python3 scripts/handoff_pad.py --model $< --out $@ $(foreach mode,$(HANDOFF_MODES),\
	  --pair $(HANDOFF_WORK)/read_$(mode)_$*.log $(HANDOFF_WORK)/read_unpadded_$(mode)_$*.log) \
	  > $(HANDOFF_WORK)/pad_$*.log 2>&1 || (cat $(HANDOFF_WORK)/pad_$*.log; exit 1)
	@grep -E "^pad: .* tables" $(HANDOFF_WORK)/pad_$*.log

# Copy the slice script, its geometry procedures and the sites that the run wrote
$(HANDOFF_DIR)/slices.tcl: scripts/slices.tcl
	@mkdir -p $(@D)
	@cp $< $@
	@echo "copied $@"
$(HANDOFF_DIR)/floorplan_geometry.tcl: scripts/floorplan_geometry.tcl
	@mkdir -p $(@D)
	@cp $< $@
	@echo "copied $@"
$(HANDOFF_DIR)/slice_sites.tsv: $(ORFS_RESULTS)/3_slices.tsv
	@mkdir -p $(@D)
	@cp $< $@
	@echo "copied $@"

# Compare the views' port slacks with sign-off's on the same layout
# Each grade's sign-off runs are named GRADE=FOLDER, and the first that times a mode serves it.
SIGNOFF_DIRS ?= 1250=build/signoff/rmsc_compact_1250mhz 1100=build/signoff/rmsc_compact
HANDOFF_MODEL_MODES := $(HANDOFF_MODES)
HANDOFF_COMPARE = python3 scripts/handoff_compare.py --layout $(ORFS_RESULTS)/6_final.def \
  $(addprefix --signoff ,$(SIGNOFF_DIRS)) $(addprefix --model ,$(HANDOFF_MODEL_MODES))
HANDOFF_BAD = $(HANDOFF_WORK)/compare_bad

.PHONY: handoff-compare handoff-compare-fails
handoff-compare:
	$(HANDOFF_COMPARE) --views $(HANDOFF_DIR)

# Show the comparison failing on views that read 2.3 ps more hold in mode shift at FF, as release 1.3's
# did, and on a missing read-back
handoff-compare-fails:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/work
	cp $(HANDOFF_WORK)/read_*.log $(HANDOFF_BAD)/work/
	awk '/^ports: / { $$11 = sprintf("%.2f", $$11 + 2.3) } { print }' \
	  $(HANDOFF_WORK)/read_shift_fast.log > $(HANDOFF_BAD)/work/read_shift_fast.log
	! $(HANDOFF_COMPARE) --views $(HANDOFF_BAD) > $(HANDOFF_BAD)/hold.log 2>&1
	grep -E "^FAIL  1250 shift FF hold: the netlist view reads .* above sign-off" $(HANDOFF_BAD)/hold.log
	grep -E "^HANDOFF COMPARE FAIL$$" $(HANDOFF_BAD)/hold.log
	rm $(HANDOFF_BAD)/work/read_model_func1100_slow.log
	! $(HANDOFF_COMPARE) --views $(HANDOFF_BAD) > $(HANDOFF_BAD)/missing.log 2>&1
	grep -E "^FAIL  1100 func SS: .*read_model_func1100_slow.log: missing$$" $(HANDOFF_BAD)/missing.log
