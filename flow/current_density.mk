# CURRENT DENSITY
# Own check of the power grid against the technology LEF's DC current density limits.
CURRENT_DENSITY := python3 scripts/current_density.py
CURRENT_DENSITY_DIR ?= $(OWN)/current_density
CURRENT_DENSITY_LEF ?= $(TECH_LEF)
CURRENT_DENSITY_RECORD ?= runs/current_density.rst
PARTITION_SIGNOFF_RUN ?= build/signoff_p/full
TOP_SIGNOFF_RUN ?= build/signoff_t/full
CURRENT_DENSITY_VIEWS = $(addprefix --lef ,$(STDCELL_LEF) $(call sram_lefs,$(OWN_SRAMS)) $(P)/abstract/raycast_partition.lef)

# Random data at every register with every clock gate open toggles a net in half the cycles, which
# stands for the worst activity the function can keep up.
WORST_CASE_TOGGLE_RATE := 0.5

# $(call worst_case_power,LEVEL,RUN,SDC,LIBS): the level's power at the worst-case toggle rate, from
# the run's netlist and typical extraction.
define worst_case_power
	LEVEL=raycast_$(1) POWER_NETLIST=$(2)/layout/final.v POWER_SPEF="$(wildcard $(2)/parasitics/typ_*.spef)" \
	    SDC_FILE=$(3) MACRO_TYP_LIBS="$(strip $(4))" TOGGLE_RATE=$(WORST_CASE_TOGGLE_RATE) \
	    POWER_REPORT=$(CURRENT_DENSITY_DIR)/raycast_$(1)_power.txt \
	    $(call layout,scripts/current_density_power.tcl,$(CURRENT_DENSITY_DIR)/raycast_$(1)_power.log) || \
	    { tail -n 5 $(CURRENT_DENSITY_DIR)/raycast_$(1)_power.log; exit 1; }
endef

current-density own-current-density-self-test: THREADS = $(OWN_THREADS)

current-density:
	$(call own_need,$(P)/final/final.def $(T)/final/final.def $(PARTITION_SIGNOFF_RUN)/report.json \
	    $(TOP_SIGNOFF_RUN)/report.json $(PARTITION_SIGNOFF_RUN)/layout/final.v $(TOP_SIGNOFF_RUN)/layout/final.v \
	    $(P)/abstract/raycast_partition.lef $(P)/abstract/raycast_partition_typ.lib $(CURRENT_DENSITY_LEF))
	@mkdir -p $(CURRENT_DENSITY_DIR)
	$(call worst_case_power,partition,$(PARTITION_SIGNOFF_RUN),$(PARTITION_SDC),$(call sram_libs,$(PARTITION_SRAMS),typ_1p20V_25C))
	$(call worst_case_power,top,$(TOP_SIGNOFF_RUN),$(TOP_SDC),\
	    $(call sram_libs,$(TOP_SRAMS),typ_1p20V_25C) $(P)/abstract/raycast_partition_typ.lib)
	$(CURRENT_DENSITY) --tech-lef $(CURRENT_DENSITY_LEF) $(CURRENT_DENSITY_VIEWS) \
	    --level raycast_partition $(P)/final/final.def $(PARTITION_SIGNOFF_RUN) signoff/raycast_partition.toml \
	    --level raycast_top $(T)/final/final.def $(TOP_SIGNOFF_RUN) signoff/raycast_top.toml \
	    --worst-case raycast_partition $(CURRENT_DENSITY_DIR)/raycast_partition_power.txt \
	    --worst-case raycast_top $(CURRENT_DENSITY_DIR)/raycast_top_power.txt \
	    --report $(CURRENT_DENSITY_DIR)/current_density.rpt $(if $(CURRENT_DENSITY_RECORD),--record $(CURRENT_DENSITY_RECORD)) \
	    > $(CURRENT_DENSITY_DIR)/check.log 2>&1; status=$$?; cat $(CURRENT_DENSITY_DIR)/current_density.rpt; exit $$status
	@grep -q '^current density: [0-9]* passed, 0 failed$$' $(CURRENT_DENSITY_DIR)/current_density.rpt

# A copy of the LEF with every limit at a hundredth must fail the Metal1 rails at the workload, and one
# without the Via1 limit must stop the check.
CURRENT_DENSITY_BROKEN := $(OWN)/current_density_broken

own-current-density-self-test:
	@mkdir -p $(CURRENT_DENSITY_BROKEN)
	awk '$$1 == "DCCURRENTDENSITY" { $$3 = $$3 / 100 } { print }' $(TECH_LEF) > $(CURRENT_DENSITY_BROKEN)/hundredth.lef
	awk '/^LAYER Via1/ { inside = 1 } inside && $$1 == "DCCURRENTDENSITY" { inside = 0; next } { print }' $(TECH_LEF) \
	    > $(CURRENT_DENSITY_BROKEN)/no_via1_limit.lef
	@for copy in hundredth no_via1_limit; do \
	    ! cmp -s $(TECH_LEF) $(CURRENT_DENSITY_BROKEN)/$$copy.lef || { echo "$@: the LEF copy $$copy is unchanged"; exit 1; }; done
	if $(MAKE) --no-print-directory current-density CURRENT_DENSITY_LEF=$(CURRENT_DENSITY_BROKEN)/hundredth.lef \
	    CURRENT_DENSITY_DIR=$(CURRENT_DENSITY_BROKEN)/hundredth CURRENT_DENSITY_RECORD= \
	    > $(CURRENT_DENSITY_BROKEN)/hundredth.log 2>&1; then echo "$@: limits at a hundredth passed"; exit 1; fi
	grep '^check raycast_partition VDD Metal1 workload fail' $(CURRENT_DENSITY_BROKEN)/hundredth/current_density.rpt
	if $(MAKE) --no-print-directory current-density CURRENT_DENSITY_LEF=$(CURRENT_DENSITY_BROKEN)/no_via1_limit.lef \
	    CURRENT_DENSITY_DIR=$(CURRENT_DENSITY_BROKEN)/no_via1_limit CURRENT_DENSITY_RECORD= \
	    > $(CURRENT_DENSITY_BROKEN)/no_via1_limit.log 2>&1; then echo "$@: a LEF without a Via1 limit passed"; exit 1; fi
	grep 'layer Via1 has no DCCURRENTDENSITY limit' $(CURRENT_DENSITY_BROKEN)/no_via1_limit/current_density.rpt

.PHONY: current-density own-current-density-self-test
