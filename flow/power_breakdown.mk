# POWER BREAKDOWN
# The workload power of each level by group, from the run folders of a whole sign-off.
POWER_BREAKDOWN := python3 scripts/power_breakdown.py
POWER_BREAKDOWN_DIR ?= $(OWN)/power_breakdown
POWER_BREAKDOWN_THREADS := 2
POWER_BREAKDOWN_TITLE ?= Power breakdown
# A record is written only when asked for, so that a later run leaves the release's record as it is.
POWER_BREAKDOWN_RECORD ?=

# The router's own timer gives 27.2 mW for release 1.2's partition on sign-off's inputs, against the
# 33.9 mW of sign-off's power check, because it weighs the flops' clock-pin tables otherwise. The power
# sessions therefore run in OpenROAD, as sign-off's do, and the sink groups in the router.
POWER_TIMER ?= openroad
power_session = $(POWER_TIMER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Sign-off's copies of the macro views, which its power check read.
power_libs = $(STDCELL_TYP_LIB) $(sort $(wildcard $(1)/power/macro*.lib))
POWER_RUN_FILES := report.json power/instances.tsv power/ports.sdc activity/activity.tcl layout/final.odb \
	layout/final.v parasitics/typ_1p20V_25C.spef

# $(call power_sessions,LEVEL,RUN): the instance table with sign-off's activity and the one with only
# the clock pins of flops and SRAMs toggling, and the clock sinks by group.
define power_sessions
	$(call own_need,$(addprefix $(2)/,$(POWER_RUN_FILES)))
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	$(POWER_BREAKDOWN) clock-activity $(addprefix --liberty ,$(call power_libs,$(2))) --netlist $(2)/layout/final.v \
	    --activity $(2)/activity/activity.tcl --output $(POWER_BREAKDOWN_DIR)/raycast_$(1)_clock_activity.tcl
	for session in signoff:$(2)/activity/activity.tcl clock_only:$(POWER_BREAKDOWN_DIR)/raycast_$(1)_clock_activity.tcl; do \
	    name=raycast_$(1)_$${session%%:*}; \
	    POWER_LIBS="$(call power_libs,$(2))" POWER_ODB=$(2)/layout/final.odb POWER_PORTS=$(2)/power/ports.sdc \
	    POWER_SPEF=$(2)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$${session#*:} POWER_TABLE=$(POWER_BREAKDOWN_DIR)/$$name.tsv \
	    $(call power_session,scripts/power_breakdown_power.tcl,$(POWER_BREAKDOWN_DIR)/$$name.log) || \
	    { tail -n 5 $(POWER_BREAKDOWN_DIR)/$$name.log; exit 1; }; \
	done
	LEVEL=raycast_$(1) POWER_LIBS="$(call power_libs,$(2))" POWER_NETLIST=$(2)/layout/final.v SDC_FILE=$(3) \
	    SINK_LIST=$(POWER_BREAKDOWN_DIR)/raycast_$(1)_sinks.txt \
	    $(call layout,scripts/power_breakdown_sinks.tcl,$(POWER_BREAKDOWN_DIR)/raycast_$(1)_sinks.log) || \
	    { tail -n 5 $(POWER_BREAKDOWN_DIR)/raycast_$(1)_sinks.log; exit 1; }
endef

# $(call power_level,LEVEL,RUN,INSTANCES,CLOCK_ONLY,OUTPUT,EXTRA): the level's report from sign-off's instance
# table and the sessions, in OUTPUT.rpt and OUTPUT.json.
power_level = $(POWER_BREAKDOWN) level --level raycast_$(1) --run $(2) $(addprefix --liberty ,$(call power_libs,$(2))) \
	--netlist $(2)/layout/final.v --activity $(2)/activity/activity.tcl --spef $(2)/parasitics/typ_1p20V_25C.spef \
	--signoff-report $(2)/report.json --instances $(3) --session-table $(POWER_BREAKDOWN_DIR)/raycast_$(1)_signoff.tsv \
	--clock-only-table $(4) --sinks $(POWER_BREAKDOWN_DIR)/raycast_$(1)_sinks.txt --output $(5).rpt --json $(5).json $(6)

POWER_BREAKDOWN_COMMAND = make power-breakdown PARTITION_SIGNOFF_RUN=$(PARTITION_SIGNOFF_RUN) TOP_SIGNOFF_RUN=$(TOP_SIGNOFF_RUN) \
	POWER_BREAKDOWN_RECORD=$(POWER_BREAKDOWN_RECORD) POWER_BREAKDOWN_TITLE='$(POWER_BREAKDOWN_TITLE)'
POWER_BREAKDOWN_SOURCE = commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- . ':(exclude)runs' 2>/dev/null || echo ' with local changes')

power-breakdown own-power-breakdown-self-test: THREADS = $(POWER_BREAKDOWN_THREADS)

power-breakdown:
	$(call power_sessions,partition,$(PARTITION_SIGNOFF_RUN),$(PARTITION_SDC))
	$(call power_level,partition,$(PARTITION_SIGNOFF_RUN),$(PARTITION_SIGNOFF_RUN)/power/instances.tsv,\
	    $(POWER_BREAKDOWN_DIR)/raycast_partition_clock_only.tsv,$(POWER_BREAKDOWN_DIR)/raycast_partition)
	$(call power_sessions,top,$(TOP_SIGNOFF_RUN),$(TOP_SDC))
	$(call power_level,top,$(TOP_SIGNOFF_RUN),$(TOP_SIGNOFF_RUN)/power/instances.tsv,\
	    $(POWER_BREAKDOWN_DIR)/raycast_top_clock_only.tsv,$(POWER_BREAKDOWN_DIR)/raycast_top,\
	    --partition-report $(PARTITION_SIGNOFF_RUN)/report.json)
	@for level in raycast_partition raycast_top; do \
	    sed -n '/^== Power by group/,/^$$/p' $(POWER_BREAKDOWN_DIR)/$$level.rpt; grep -E '^(check|power breakdown .*:)' $(POWER_BREAKDOWN_DIR)/$$level.rpt; done
	$(if $(POWER_BREAKDOWN_RECORD),$(POWER_BREAKDOWN) record --input $(POWER_BREAKDOWN_DIR)/raycast_partition.json \
	    --input $(POWER_BREAKDOWN_DIR)/raycast_top.json --output $(POWER_BREAKDOWN_RECORD) --title "$(POWER_BREAKDOWN_TITLE)" \
	    --command "$(POWER_BREAKDOWN_COMMAND)" --source "$(POWER_BREAKDOWN_SOURCE)")

# Broken copies of the partition's instance table must each stop the breakdown: one with a line cut
# short, one without the SRAMs' rows, and one with a flop 1 mW over sign-off's figure; and so must a
# missing clock-only table. The real inputs must pass.
POWER_BREAKDOWN_BROKEN := $(OWN)/power_breakdown_broken
POWER_TABLE_REAL = $(PARTITION_SIGNOFF_RUN)/power/instances.tsv
POWER_CLOCK_ONLY_REAL = $(POWER_BREAKDOWN_DIR)/raycast_partition_clock_only.tsv

own-power-breakdown-self-test:
	$(MAKE) --no-print-directory power-breakdown POWER_BREAKDOWN_RECORD= > $(POWER_BREAKDOWN_DIR).log 2>&1 || \
	    { tail -n 20 $(POWER_BREAKDOWN_DIR).log; echo "$@: the breakdown failed on the real build"; exit 1; }
	grep -h '^power breakdown raycast_[a-z]*: [0-9]* passed, 0 failed$$' $(POWER_BREAKDOWN_DIR)/raycast_partition.rpt \
	    $(POWER_BREAKDOWN_DIR)/raycast_top.rpt
	@mkdir -p $(POWER_BREAKDOWN_BROKEN)
	awk -F'\t' 'NR == 1000 { print $$1 "\t" $$2 "\t" $$3; next } { print }' $(POWER_TABLE_REAL) > $(POWER_BREAKDOWN_BROKEN)/cut_line.tsv
	awk -F'\t' '$$2 !~ /^RM_IHPSG13_/' $(POWER_TABLE_REAL) > $(POWER_BREAKDOWN_BROKEN)/no_srams.tsv
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^sg13g2_sdfrbpq/ { $$3 = sprintf("%.12g", $$3 + 0.001); \
	    $$6 = sprintf("%.12g", $$6 + 0.001); done = 1 } { print }' $(POWER_TABLE_REAL) > $(POWER_BREAKDOWN_BROKEN)/flop_over.tsv
	@for copy in cut_line no_srams flop_over; do \
	    ! cmp -s $(POWER_TABLE_REAL) $(POWER_BREAKDOWN_BROKEN)/$$copy.tsv || { echo "$@: the copy $$copy is unchanged"; exit 1; }; done
	@for copy in cut_line no_srams flop_over missing_clock_only; do \
	    table=$(POWER_BREAKDOWN_BROKEN)/$$copy.tsv; quiet=$(POWER_CLOCK_ONLY_REAL); \
	    if [ $$copy = missing_clock_only ]; then table=$(POWER_TABLE_REAL); quiet=$(POWER_BREAKDOWN_BROKEN)/no_such_table.tsv; fi; \
	    if $(call power_level,partition,$(PARTITION_SIGNOFF_RUN),$$table,$$quiet,$(POWER_BREAKDOWN_BROKEN)/$$copy) \
	        > $(POWER_BREAKDOWN_BROKEN)/$$copy.log 2>&1; then echo "$@: the copy $$copy passed"; exit 1; fi; \
	    echo "$$copy: $$(grep -h -m 1 -E '^(error|check .*: fail)' $(POWER_BREAKDOWN_BROKEN)/$$copy.rpt)"; \
	done
	grep -q 'line not read' $(POWER_BREAKDOWN_BROKEN)/cut_line.rpt
	grep -q 'no row for 4 sram instances' $(POWER_BREAKDOWN_BROKEN)/no_srams.rpt
	grep -q '^check total against sign-off: fail' $(POWER_BREAKDOWN_BROKEN)/flop_over.rpt
	grep -q 'no instance power table' $(POWER_BREAKDOWN_BROKEN)/missing_clock_only.rpt

.PHONY: power-breakdown own-power-breakdown-self-test
