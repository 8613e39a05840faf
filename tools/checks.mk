# Tool commands of the project's own checks

POPPY ?= poppy
CHECK_THREADS ?= 3

# Netlist of a database for simulation: $(1) database, $(2) netlist
define run_sim_netlist
	NETLIST_ODB=$(1) NETLIST_OUT=$(2) $(LAYPNR) -exit scripts/write_sim_netlist.tcl > $(2).log 2>&1 \
	  || (tail $(2).log; exit 1)
endef

# Four-state simulation command: $(1) file list, $(2) top, $(3) plusargs
# Cells run without delays. The run exits 1 on $error or a failed assertion.
simulate = $(POPPY) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) -nospecify $(3)

# Unit bench on the RTL, the SRAM models and the clock-gate model: $(1) file list, $(2) bench, $(3) log
define run_unit_bench
	$(POPPY) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) > $(3) 2>&1 || (tail -20 $(3); exit 1)
	@tail -2 $(3)
endef
