# Metal-only ECO on the routed release

include tools/eco.mk

# Change and folders
# ECO_PATCH holds the change to rtl/ and ECO_MODEL_PATCH any change to model/, for patch -p1 from the
# project's root. The bench runs the cases of ECO_RUNS from tests/cases, or those of design.json when
# it is empty.
ECO_PATCH ?= eco/late_fix.patch
ECO_MODEL_PATCH ?=
ECO_RUNS ?=
ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_MODEL := $(ECO_BUILD)/model
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))

# Release database and the variant that takes the change
ECO_START_DIR = $(ORFS_RESULTS)
ECO_START_LOGS = $(ORFS_LOGS)
ECO_VARIANT := compact_eco
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS = $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/$(ECO_VARIANT)

.PHONY: eco eco-rtl eco-synth eco-start eco-map eco-route eco-final eco-handoff eco-signoff eco-own-checks \
  eco-own-checks-fail eco-changed-paths eco-changed-paths-fails eco-handoff-compare eco-handoff-compare-fails

eco: eco-handoff eco-picture

# Copy rtl/ and model/ and apply the patches to the copies
eco-rtl: $(ECO_BUILD)/rtl.done
$(ECO_BUILD)/rtl.done: $(ECO_PATCH) $(ECO_MODEL_PATCH) $(RTL_FILES) $(wildcard model/*.py) design.json eco/eco_design.py
	rm -rf $(ECO_RTL) $(ECO_MODEL) && mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	cp -r model $(ECO_MODEL)
	patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < $(ECO_PATCH)
	$(if $(ECO_MODEL_PATCH),patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < $(ECO_MODEL_PATCH))
	python3 eco/eco_design.py --rtl $(ECO_RTL) --model $(ECO_MODEL)/rmsc_model.py $(if $(ECO_RUNS),--runs $(ECO_RUNS)) \
	  --out $(ECO_DESIGN)
	touch $@

# Synthesize the patched copy as the release was
eco-synth: $(ECO_SYNTH_DIR)/done
$(ECO_SYNTH_DIR)/done: $(ECO_BUILD)/rtl.done $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(ECO_SYNTH_DIR)
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(ECO_FILES),$(FUNC_SDC))
	touch $@

# Copy the release database as the start of the frozen check
eco-start: $(ECO_BUILD)/start.def
$(ECO_BUILD)/start.def: $(ECO_START_DIR)/6_final.def
	mkdir -p $(ECO_BUILD)
	cp $< $@
$(ECO_START_DIR)/6_final.def:
	@echo "eco: $@ is missing, run make layout first"; exit 1

# Find the changed logic, remap it onto the spare kinds and pick the spares
# ECO_SPARE_RULE=nearest takes the spares from the clusters nearest the change, whatever the reach
# that is left; ECO_SPARE_RULE=reach takes them only from clusters whose loss keeps every logic cell
# within the spare reach. The log lists every logic cell beyond the reach, which the console skips.
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tsv
ECO_SPARES ?= spare_*
ECO_SPARE_RULE ?= nearest
ECO_NETLISTS = --old $(ECO_START_DIR)/6_final.v --new $(ECO_NETLIST) --lib $(SYNTH_LIBS) --hold scan_en=0 \
  --spares '$(ECO_SPARES)'
eco-map: $(ECO_EDITS)
$(ECO_EDITS): $(ECO_SYNTH_DIR)/done $(ECO_BUILD)/start.def eco/cone_diff.py eco/map_spares.py eco/netlist.py \
    scripts/check_spares.py scripts/check_floorplan.py scripts/lef_classes.py tools/eco_remap.tcl
	rm -rf $(ECO_PATCH_DIR) && mkdir -p $(ECO_PATCH_DIR)
	python3 eco/cone_diff.py $(ECO_NETLISTS) --out $(ECO_PATCH_DIR) --dont-use $(ECO_PATCH_DIR)/dont_use.txt \
	  > $(ECO_PATCH_DIR)/cone_diff.log 2>&1 || (cat $(ECO_PATCH_DIR)/cone_diff.log; exit 1)
	cat $(ECO_PATCH_DIR)/cone_diff.log
	$(call run_eco_remap,$(ECO_PATCH_DIR),$(ECO_PATCH_DIR)/dont_use.txt)
	python3 eco/map_spares.py $(ECO_NETLISTS) --def $(ECO_BUILD)/start.def --patch $(ECO_PATCH_DIR) \
	  --lef $(CHECK_LEFS) --config flow/config.mk --reach $(SPARE_REACH_UM) --rule $(ECO_SPARE_RULE) --edits $@.part \
	  > $(ECO_PATCH_DIR)/map_spares.log 2>&1 || (grep -v "^map_spares:   beyond" $(ECO_PATCH_DIR)/map_spares.log; exit 1)
	grep -v "^map_spares:   beyond" $(ECO_PATCH_DIR)/map_spares.log
	mv $@.part $@

# Rewire the spares and route the touched nets in metal, as the database of a flow variant
eco-route: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_EDITS) eco/route.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(call run_eco_route,$(ECO_START_DIR)/6_final.odb,$(ECO_EDITS),$@.part,$(ECO_REPORTS)/5_route_drc.rpt\
	  ,$(ECO_BUILD)/rerouted.txt,$(ECO_LOGS)/5_2_route.log)
	$(call count_router_markers,$(ECO_REPORTS)/5_route_drc.rpt)
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_START_DIR)/3_slices.tsv $(ECO_RESULTS)/3_slices.tsv
	mv $@.part $@

# Final database, DEF, netlist, parasitics, timing at both corners and GDS of the variant
eco-final: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	@echo "eco: release"; grep -E "^corner" $(ECO_START_LOGS)/6_report.log
	@echo "eco: after the change"; grep -E "^corner" $(ECO_LOGS)/6_report.log
	$(call run_eco_timing,$(ECO_START_DIR)/6_final.odb,$(ECO_START_DIR)/6_final_rc.spef,$(ECO_START_DIR)/6_final.sdc\
	  ,$(ECO_EDITS),$(ECO_REPORTS)/release_timing.rpt,ECO_BEFORE=1)
	$(call run_eco_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final_rc.spef,$(ECO_RESULTS)/6_final.sdc,$(ECO_EDITS)\
	  ,$(ECO_REPORTS)/changed_timing.rpt)

# Picture of the changed layout: the rerouted nets and the spare cells in use over the dimmed layout
ECO_PICTURE_TITLE ?= Run E9: the stripe-error rehearsal in metal on the routed layout of release 2.0
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco.png
$(ECO_BUILD)/eco.png: $(ECO_RESULTS)/6_final.gds $(ECO_EDITS) scripts/floorplan_picture.py
	$(call run_floorplan_picture,$(ECO_RESULTS)/6_final.def,$@,--nets $(ECO_BUILD)/rerouted.txt \
	  --cells $(ECO_EDITS) --spares '$(ECO_SPARES)' --title '$(ECO_PICTURE_TITLE)')

# Hand-off views of the changed layout
# The start stays the release's: the views' own make run sees ORFS_RESULTS pointing at the variant.
eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_BUILD)/handoff ORFS_RESULTS=$(ECO_RESULTS) \
	  ECO_START_DIR=$(ECO_START_DIR) ECO_START_LOGS=$(ECO_START_LOGS)

# Sign-off of the change, every check
# ECO_SIGNOFF_ARGS=--record writes the figures of a new ECO into runs/signoff.csv.
ECO_SIGNOFF_ARGS ?=
ECO_CONFIG ?= signoff/rmsc_compact_1250mhz-eco.toml
eco-signoff: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_ARGS)

# Own checks on the changed layout, beside those of the release, and each failing on a bad copy of it
ECO_CHECK_ARGS = ORFS_RESULTS=$(ECO_RESULTS) SYNTH_NETLIST=$(ECO_NETLIST) CHECKS=$(ECO_BUILD)/checks \
  SPARE_USED=$(ECO_EDITS) ECO_START_DIR=$(ECO_START_DIR) ECO_START_LOGS=$(ECO_START_LOGS)
eco-own-checks: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_ARGS)
eco-own-checks-fail: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks-fail $(ECO_CHECK_ARGS)

# Slack of every end at sign-off before and after the change: setup at SS and hold at FF in mode func
# The release's sign-off run and the change's must both be in build/signoff.
ECO_SIGNOFF_NAME = $(notdir $(basename $(ECO_CONFIG)))
RELEASE_SIGNOFF_NAME ?= rmsc_compact_1250mhz
ECO_CHANGED_ENDS = $(shell awk -F'\t' '$$1 == "connect" && $$3 == "D" { print $$2 "/D" }' $(ECO_EDITS) 2>/dev/null)
.PHONY: eco-slack-change eco-trace eco-own-checks
eco-slack-change:
	python3 eco/slack_change.py --check setup --before build/signoff/$(RELEASE_SIGNOFF_NAME)/timing/func/SS/sta.tsv \
	  --after build/signoff/$(ECO_SIGNOFF_NAME)/timing/func/SS/sta.tsv | tee $(ECO_BUILD)/slack_change.txt
	python3 eco/slack_change.py --check hold --before build/signoff/$(RELEASE_SIGNOFF_NAME)/timing/func/FF/sta.tsv \
	  --after build/signoff/$(ECO_SIGNOFF_NAME)/timing/func/FF/sta.tsv | tee -a $(ECO_BUILD)/slack_change.txt

# Hold paths of named ends on the release and on the changed layout, arc by arc: ECO_TRACE_ENDS='pin ...'
ECO_TRACE_ENDS ?=
eco-trace:
	test -n "$(ECO_TRACE_ENDS)"
	$(call run_eco_timing,$(ECO_START_DIR)/6_final.odb,$(ECO_START_DIR)/6_final_rc.spef,$(ECO_START_DIR)/6_final.sdc\
	  ,$(ECO_EDITS),$(ECO_BUILD)/trace_release.rpt,ECO_BEFORE=1 ECO_TRACE_ENDS='$(ECO_TRACE_ENDS)')
	$(call run_eco_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final_rc.spef,$(ECO_RESULTS)/6_final.sdc,$(ECO_EDITS)\
	  ,$(ECO_BUILD)/trace_changed.rpt,ECO_TRACE_ENDS='$(ECO_TRACE_ENDS)')

# The change's own targets: the spares that it takes, and the slack of every path through its logic
# at both grades, in every mode and corner (specification, section Release 1.5 change)
# Setup at SS is held to 10 ps at 800 ps and hold at FF to 5 ps; the demonstration asks 2 ns of setup.
ECO_SIGNOFF_RUNS ?= 1250=build/signoff/rmsc_compact_1250mhz-eco 1100=build/signoff/rmsc_compact-eco
ECO_FLOPS_MAX ?= 11
ECO_GATES_MAX ?= 80
ECO_CHANGED_PATHS = python3 eco/changed_paths.py --edits $(ECO_EDITS) $(addprefix --signoff ,$(ECO_SIGNOFF_RUNS)) \
  --flops-max $(ECO_FLOPS_MAX) --gates-max $(ECO_GATES_MAX)
eco-changed-paths:
	$(ECO_CHANGED_PATHS) --setup-min 1250=10 > $(ECO_BUILD)/changed_paths.txt; status=$$?; \
	  cat $(ECO_BUILD)/changed_paths.txt; exit $$status

eco-changed-paths-fails:
	! $(ECO_CHANGED_PATHS) --setup-min 1250=2000 > $(ECO_BUILD)/changed_paths_bad.txt
	grep "^changed-paths: FAIL 1250: setup at SS" $(ECO_BUILD)/changed_paths_bad.txt

# Hand-off views of the changed layout against its sign-off at both grades, after make eco
ECO_HANDOFF_SETTINGS = HANDOFF_DIR=$(ECO_BUILD)/handoff ORFS_RESULTS=$(ECO_RESULTS) SIGNOFF_DIRS='$(ECO_SIGNOFF_RUNS)'
eco-handoff-compare eco-handoff-compare-fails: eco-handoff-%:
	$(MAKE) --no-print-directory handoff-$* $(ECO_HANDOFF_SETTINGS)
