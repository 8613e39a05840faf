# Tool commands of the metal-only ECO

# Remap of the patch onto the spare kinds: $(1) patch folder, $(2) list of cells kept out
define run_eco_remap
	ECO_DONT_USE=$(2) SYNTH_LIBS="$(SYNTH_LIBS)" ECO_PATCH_RTL=$(1)/patch.v ECO_PATCH_NETLIST=$(1)/patch_mapped.v \
	$(GATESYN) tools/eco_remap.tcl > $(1)/remap.log 2>&1 || (tail -20 $(1)/remap.log; exit 1)
	grep -E "FLOW-040" $(1)/remap.log
endef

# Rewire the spares and route the touched nets: $(1) start database, $(2) edits, $(3) database written,
# $(4) router markers, $(5) list of touched nets, $(6) log
define run_eco_route
	ECO_THREADS=$(THREADS) ECO_START_ODB=$(1) ECO_EDITS=$(2) ECO_OUT_ODB=$(3) ECO_DRC_REPORT=$(4) ECO_NETS=$(5) \
	$(LAYPNR) -threads $(THREADS) -exit eco/route.tcl > $(6) 2>&1 || (tail -30 $(6); exit 1)
	grep -E "^eco:|LPN-0001|Number of violations" $(6) | tail -8
endef

# Timing of the changed registers at both corners: $(1) database, $(2) parasitics, $(3) constraints,
# $(4) edits, $(5) report, $(6) more settings of the report
define run_eco_timing
	SLOW_LIBS="$(SLOW_TIMING_LIBS)" FAST_LIBS="$(FAST_TIMING_LIBS)" ECO_ODB=$(1) ECO_SPEF=$(2) ECO_SDC=$(3) \
	ECO_EDITS=$(4) $(6) $(LAYPNR) -threads $(THREADS) -exit eco/report_changes.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1)
	grep -E "^(changed|release|traced)" $(5)
endef
