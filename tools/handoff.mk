# Tool commands of the hand-off views

HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_KIT_LEFS := $(HANDOFF_TECH_LEF) $(SYNTH_LEFS)

# Run the router on a script, keeping its log: $(1) script, $(2) log, $(3) environment
define run_handoff_router
	@$(3) PROJECT_ROOT=$(PROJECT_ROOT) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 \
	  || (tail -20 $(2); exit 1)
endef

# Abstract, netlists and pin list: $(1) database, $(2) raw abstract, $(3) netlist, $(4) netlist with physical cells,
# $(5) pin list, $(6) log
define run_handoff_layout
	$(call run_handoff_router,scripts/handoff_layout.tcl,$(6),HANDOFF_ODB=$(1) HANDOFF_RAW_LEF=$(2) \
	  HANDOFF_NETLIST=$(3) HANDOFF_PHYSICAL_NETLIST=$(4) HANDOFF_PINS=$(5))
	@grep -E "^wrote [^ ]+( without .*)?$$" $(6)
endef

# Constraints of a mode and corner, in OpenROAD as sign-off times them: $(1) corner, $(2) libraries,
# $(3) netlist, $(4) SPEF, $(5) mode's SDC, $(6) stand-alone SDC, $(7) log; for the timing model also
# $(8) its source SDC and $(9) its SDC
define run_handoff_sdc
	@PROJECT_ROOT=$(PROJECT_ROOT) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" HANDOFF_LEFS="$(HANDOFF_KIT_LEFS)" \
	HANDOFF_DESIGN=$(DESIGN) HANDOFF_NETLIST=$(3) HANDOFF_SPEF=$(4) HANDOFF_MODE_SDC=$(5) HANDOFF_SDC=$(6) \
	HANDOFF_MODEL_FROM=$(8) HANDOFF_MODEL_SDC=$(9) \
	  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(7) 2>&1 \
	  || (tail -20 $(7); exit 1)
	@grep -E "^(clock gates|clock arrival|wrote)" $(7)
endef

# Timing model of a corner: $(1) corner, $(2) libraries, $(3) database, $(4) SPEF, $(5) model's SDC,
# $(6) raw model, $(7) model, $(8) log
define run_handoff_model
	$(call run_handoff_router,scripts/handoff_model.tcl,$(8),HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" \
	  HANDOFF_ODB=$(3) HANDOFF_SPEF=$(4) HANDOFF_MODEL_SDC=$(5) HANDOFF_RAW_LIBERTY=$(6) HANDOFF_LIBERTY=$(7))
	@grep -E "^(model|wrote)" $(8)
endef

# Read back the abstract and the models in OpenROAD: $(1) abstract, $(2) models, $(3) pin list, $(4) log
define run_handoff_read_views
	@HANDOFF_READ=views HANDOFF_DESIGN=$(DESIGN) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(1) \
	HANDOFF_LIBERTY="$(2)" HANDOFF_PINS=$(3) $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit \
	  scripts/handoff_read.tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)
	@grep -E "^(abstract|liberty):" $(4)
endef

# Read back a netlist in OpenROAD, with parasitics and constraints where given:
# $(1) netlist, $(2) libraries, $(3) SPEF, $(4) SDCs, $(5) log
define run_handoff_read_netlist
	@HANDOFF_READ=netlist HANDOFF_DESIGN=$(DESIGN) HANDOFF_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_LIBERTY="$(2)" \
	HANDOFF_NETLIST=$(1) $(if $(strip $(3)),HANDOFF_SPEF=$(3)) HANDOFF_SDC="$(4)" \
	$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_read.tcl > $(5) 2>&1 \
	  || (tail -20 $(5); exit 1)
	@grep -E "^(netlist|spef|sdc|ports):" $(5)
endef

# Read back a timing model in a parent cell under a mode's constraints: $(1) abstract, $(2) libraries,
# $(3) model, $(4) SDC, $(5) parent netlist to write, $(6) log
define run_handoff_read_model
	@HANDOFF_READ=model HANDOFF_DESIGN=$(DESIGN) HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(1)" \
	HANDOFF_LIBERTY="$(2)" HANDOFF_MODEL=$(3) HANDOFF_SDC=$(4) HANDOFF_PARENT=$(5) \
	$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_read.tcl > $(6) 2>&1 \
	  || (tail -20 $(6); exit 1)
	@grep -E "^(model|sdc|ports):" $(6)
endef

# Read back the GDS in KLayout: $(1) GDS, $(2) abstract, $(3) log
define run_handoff_read_gds
	@$(HANDOFF_PYTHON) scripts/handoff_gds.py --top $(DESIGN) --lef $(2) --allow-empty $(SRAM_MASTERS) -- $(1) > $(3) 2>&1 \
	  || (tail $(3); exit 1)
	@grep -E "^gds:" $(3)
endef
