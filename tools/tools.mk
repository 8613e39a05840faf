# Tool commands of the rmsc build

THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
OPENROAD ?= openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Synthesis libraries
# Slow corner, LVT first. The SRAMs come last, because the first library sets the units.
SRAM_MASTERS := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
SYNTH_VTS := LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach master,$(SRAM_MASTERS),$(LIB_DIR)/$(master).lib)
SLOW_TIMING_LIBS := $(SYNTH_LIBS)
FAST_TIMING_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

# Cells kept out
# Besides the platform's small cells: flops without a scan twin, latches and falling edges.
# Scan flops come in after the floorplan; layout may size them, in LVT only.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_SL ICG* DFF* DHL* DLL*

# Synthesis: $(1) output folder, $(2) RTL files, $(3) SDC
define run_synthesis
	mkdir -p $(1)
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	DESIGN_NAME=$(DESIGN) VERILOG_FILES="$(2)" SDC_FILE=$(3) SDC_HELPER_DIR=/opt/signoff SYNTH_OUT=$(1) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(1)/synth.log
endef

# Layout flow
# The stock flow's stages run on the router with this project's settings and hooks.
# Every stage estimates wires from the extraction rules (tools/estimates.tcl, sourced by
# scripts/layer_rc.tcl). Hold repair pads only the ends under its margin: by default it also
# keeps slack in hand at ends that meet it, which added about 700 buffers at global route.
REPAIR_TIMING_ARGS := -hold_missed_only
ORFS_WORK = $(abspath $(BUILD)/orfs)
FLOW_VARIANT ?= base
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
ORFS_LOGS = $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  PROJECT_ROOT=$(PROJECT_ROOT) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/eco_routed.tcl \
  WIRE_ESTIMATE_TCL=$(PROJECT_ROOT)/tools/estimates.tcl REPAIR_TIMING_ARGS="$(REPAIR_TIMING_ARGS)" $(ORFS_ARGS)

# Stop on a constraint that names nothing
# The timer only warns of it.
define check_constraint_names
	! grep -E "STA-0(3[0-9][0-9]).*not found|matches no" $(1)
endef

# Placed timing: $(1) database, $(2) SDC, $(3) report
define run_placed_timing
	TIMING_LIBS="$(SYNTH_LIBS)" PLACED_ODB=$(1) TIMING_SDC=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(THREADS) -exit scripts/report_placed.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
	grep -E "^(wns|tns|worst slack|Design area|placed_cells|slvt_cells)" $(3)
endef

# Picture of a DEF: $(1) DEF, $(2) PNG
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)
define run_picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	$(OPENROAD) -no_splash -exit scripts/picture.tcl > $(2).log 2>&1 || (tail $(2).log; exit 1)
endef

# Netlist of a database for equivalence: $(1) database, $(2) netlist, $(3) ports to drop
define run_write_netlist
	NETLIST_ODB=$(1) NETLIST_OUT=$(2) NETLIST_DROP_PORTS="$(3)" $(LAYPNR) -exit scripts/write_netlist.tcl > $(2).log 2>&1 \
	  || (tail $(2).log; exit 1)
endef

# Equivalence of the last netlist with the RTL, in the real folder $(1), inputs one folder below it
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/netlist
	cp -r $(SYNTH_DIR)/stages $(1)/stages
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/ref/rmsc_ref.v --findings $(1)/ref/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 || (tail $(1)/ref.log; exit 1)
	$(call run_write_netlist,$(ORFS_RESULTS)/3_place.odb,$(1)/netlist/rmsc.v,scan_out*)
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml
endef
space := $(subst ,, )
comma := ,

# Synthesized netlist without some ports, for equivalence: $(1) netlist, $(2) copy, $(3) ports to drop
define run_drop_ports
	NETLIST_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS)" NETLIST_IN=$(1) NETLIST_TOP=$(DESIGN) \
	NETLIST_OUT=$(2) NETLIST_DROP_PORTS="$(3)" $(LAYPNR) -exit scripts/drop_ports.tcl > $(2).log 2>&1 || (tail $(2).log; exit 1)
	grep "^Wrote" $(2).log
endef

# Equivalence of the synthesized netlist with the RTL of a release, in the real folder $(1), inputs one
# folder below it: $(2) the release's RTL files, $(3) the exit status expected (0 equivalent, 1 different).
# Synthesis ties the scan outputs low, as the RTL does, but they are left out as in the placed comparison.
define run_release_equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/netlist
	cp -r $(SYNTH_DIR)/stages $(1)/stages
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/ref/rmsc_ref.v --findings $(1)/ref/findings.txt $(2) > $(1)/ref.log 2>&1 || (tail $(1)/ref.log; exit 1)
	$(call run_drop_ports,$(SYNTH_NETLIST),$(1)/netlist/rmsc.v,scan_out*)
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml; status=$$?; echo "eqcheck exit $$status, expected $(3)"; test $$status = $(3); }
endef

# Router markers left in a DRC report: $(1) report
define count_router_markers
	@echo "router_markers $$(grep -c '^violation type' $(1) || true)"
endef

# Clock tree of a routed database at both corners: $(1) database, $(2) parasitics, $(3) report
define run_clock_report
	SLOW_LIBS="$(SLOW_TIMING_LIBS)" FAST_LIBS="$(FAST_TIMING_LIBS)" CLOCK_ODB=$(1) CLOCK_SPEF=$(2) \
	CLOCK_SDC=$(ORFS_RESULTS)/6_final.sdc $(LAYPNR) -threads $(THREADS) -exit scripts/report_clock.tcl > $(3) 2>&1 \
	  || (tail -20 $(3); exit 1)
	grep -E "^(cells|insertion|skew|sram)" $(3)
endef

# Hold buffers of a routed database by the path they repair, in mode shift and then func:
# $(1) database, $(2) parasitics, $(3) report
define run_hold_report
	SLOW_LIBS="$(SLOW_TIMING_LIBS)" FAST_LIBS="$(FAST_TIMING_LIBS)" HOLD_ODB=$(1) HOLD_SPEF=$(2) HOLD_MODE=shift \
	HOLD_SDC=$(SHIFT_SDC) $(LAYPNR) -threads $(THREADS) -exit scripts/report_hold_buffers.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
	SLOW_LIBS="$(SLOW_TIMING_LIBS)" FAST_LIBS="$(FAST_TIMING_LIBS)" HOLD_ODB=$(1) HOLD_SPEF=$(2) HOLD_MODE=func \
	HOLD_SDC=$(FUNC_SDC) $(LAYPNR) -threads $(THREADS) -exit scripts/report_hold_buffers.tcl >> $(3) 2>&1 || (tail -20 $(3); exit 1)
	grep -E "^(mode|class|links)" $(3)
endef

# Hold at FF of the flow's final timing against sign-off's, on the 100 worst ends:
# $(1) the flow's parasitics, $(2) folder. Sign-off's reading is taken again in an open timing
# session on its own database and parasitics, which must give its slacks. The shift mode's
# worst ends must be the same at the same slacks, since that session finds no shift path to D.
define run_hold_terms
	rm -rf $(2) && mkdir -p $(2)
	status=0; for mode in func; do \
	  facts=$(SIGNOFF_OUT)/timing/$$mode/FF/sta.tsv; \
	  python3 scripts/hold_terms.py ends $$facts $(2)/$$mode.ends \
	    --same-as $(SIGNOFF_OUT)/timing/shift/FF/sta.tsv || exit 1; \
	  FAST_LIBS="$(FAST_TIMING_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) TERMS_CORNERS=fast \
	  TERMS_ODB=$(SIGNOFF_OUT)/layout/final.odb TERMS_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  TERMS_SDC=$(FUNC_SDC) TERMS_ENDS=$(2)/$$mode.ends TERMS_JSON=$(2)/$$mode.signoff.json \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/hold_terms.tcl > $(2)/$$mode.signoff.log 2>&1 \
	    || { tail $(2)/$$mode.signoff.log; exit 1; }; \
	  FAST_LIBS="$(FAST_TIMING_LIBS)" SLOW_LIBS="$(SLOW_TIMING_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  TERMS_CORNERS="slow fast" TERMS_ODB=$(ORFS_RESULTS)/6_final.odb TERMS_SPEF=$(1) \
	  TERMS_SDC=$(FUNC_SDC) TERMS_ENDS=$(2)/$$mode.ends TERMS_JSON=$(2)/$$mode.flow.json \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/hold_terms.tcl > $(2)/$$mode.flow.log 2>&1 \
	    || { tail $(2)/$$mode.flow.log; exit 1; }; \
	  echo "mode $$mode"; \
	  python3 scripts/hold_terms.py compare $(2)/$$mode.signoff.json $(2)/$$mode.flow.json --ends 100 \
	    --facts $$facts > $(2)/$$mode.txt || status=1; \
	  grep -E "^(reference|term|wire|PASS|FAIL)" $(2)/$$mode.txt; \
	done; exit $$status
endef
