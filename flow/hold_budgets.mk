# HOLD BUDGETS
# The partition's minimum port budgets derived again from flat timing of both routed levels, and the hold
# cells of each level by what they serve. The partition alone is then timed with the derived budgets,
# which must leave every port's flat hold slack at least the margin above the partition's own, and each
# group's min delays in its constraints must be at most the derived budgets. Nothing in the constraints
# or the sign-off configuration is changed.
HOLD_BUDGETS_DIR ?= $(OWN)/hold_budgets
HOLD_MARGIN ?= 0.1
HOLD_BUDGETS_THREADS ?= 2
HOLD_TOP_NETLIST ?=
HOLD_CHECK_DIR ?= $(HOLD_BUDGETS_DIR)/own
HOLD_CHECK_BUDGETS ?= $(HOLD_BUDGETS_DIR)/budgets.txt
HOLD_CHECK_FLAT ?= $(HOLD_BUDGETS_DIR)/flat_slacks.txt

hold-budgets hold-budgets-check own-hold-budgets-self-test: THREADS = $(HOLD_BUDGETS_THREADS)

hold-budgets:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(T)/final/final.v $(T)/final/final.def $(PARTITION_SDC))
	@rm -f $(HOLD_BUDGETS_DIR)/budgets.txt $(HOLD_BUDGETS_DIR)/flat_slacks.txt
	$(call own_timing,top,$(TOP_SDC),scripts/hold_budgets.tcl,$(HOLD_BUDGETS_DIR),hold_budgets.rpt,\
	    HOLD_MARGIN=$(HOLD_MARGIN) BUDGET_SDC=$(PARTITION_SDC) $(if $(HOLD_TOP_NETLIST),TOP_NETLIST=$(HOLD_TOP_NETLIST)))
	@grep -q '^hold budgets: [0-9]* port figures, [0-9]* hold cells traced$$' $(HOLD_BUDGETS_DIR)/hold_budgets.rpt
	$(MAKE) --no-print-directory hold-budgets-check HOLD_CHECK_BUDGETS=$(HOLD_BUDGETS_DIR)/budgets.txt \
	    HOLD_CHECK_FLAT=$(HOLD_BUDGETS_DIR)/flat_slacks.txt HOLD_CHECK_DIR=$(HOLD_BUDGETS_DIR)/own

hold-budgets-check:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(PARTITION_SDC) $(HOLD_CHECK_BUDGETS) $(HOLD_CHECK_FLAT))
	$(call own_timing,partition,$(PARTITION_SDC),scripts/hold_budgets_check.tcl,$(HOLD_CHECK_DIR),hold_budgets_check.rpt,\
	    HOLD_MARGIN=$(HOLD_MARGIN) HOLD_BUDGETS=$(HOLD_CHECK_BUDGETS) HOLD_FLAT_SLACKS=$(HOLD_CHECK_FLAT))
	@grep -q '^hold budget check: [0-9]* passed, 0 failed$$' $(HOLD_CHECK_DIR)/hold_budgets_check.rpt

# The top's netlist with one partition's dispatch_valid left unconnected must stop the derivation, since
# that input then has no figure. Flat slacks 0.5 ns lower at one port must fail the check of its group,
# and constraints with a min input delay of 0.5 ns must fail the comparison of the dispatch inputs.
HOLD_BUDGETS_BROKEN ?= $(OWN)/hold_budgets_broken

own-hold-budgets-self-test:
	$(call own_need,$(P)/final/final.def $(T)/final/final.def $(PARTITION_SDC) $(HOLD_BUDGETS_DIR)/budgets.txt $(HOLD_BUDGETS_DIR)/flat_slacks.txt)
	@mkdir -p $(HOLD_BUDGETS_BROKEN)
	top=$$(python3 scripts/level_parasitics.py --def $(T)/final/final.def --corner fast) && set -- $$top && \
	    sed '/raycast_partition u_partition_nw /,/;/ s/\.dispatch_valid([^)]*)/.dispatch_valid()/' $$1 > $(HOLD_BUDGETS_BROKEN)/top.v && \
	    ! cmp -s $$1 $(HOLD_BUDGETS_BROKEN)/top.v || { echo "$@: no dispatch_valid to disconnect"; exit 1; }
	if $(MAKE) --no-print-directory hold-budgets HOLD_TOP_NETLIST=$(HOLD_BUDGETS_BROKEN)/top.v \
	    HOLD_BUDGETS_DIR=$(HOLD_BUDGETS_BROKEN)/undriven > $(HOLD_BUDGETS_BROKEN)/undriven.log 2>&1; then \
	    echo "$@: an undriven dispatch_valid gave budgets"; exit 1; fi
	grep 'no outside arrival at u_partition_nw/dispatch_valid ' $(HOLD_BUDGETS_BROKEN)/undriven/run.log
	awk '$$1 == "func_fast" && $$5 == "map_write_valid" { $$6 -= 0.5 } { print }' $(HOLD_BUDGETS_DIR)/flat_slacks.txt \
	    > $(HOLD_BUDGETS_BROKEN)/flat_slacks.txt
	@! cmp -s $(HOLD_BUDGETS_DIR)/flat_slacks.txt $(HOLD_BUDGETS_BROKEN)/flat_slacks.txt || { echo "$@: no map_write_valid slack to lower"; exit 1; }
	if $(MAKE) --no-print-directory hold-budgets-check HOLD_CHECK_BUDGETS=$(HOLD_BUDGETS_DIR)/budgets.txt \
	    HOLD_CHECK_FLAT=$(HOLD_BUDGETS_BROKEN)/flat_slacks.txt HOLD_CHECK_DIR=$(HOLD_BUDGETS_BROKEN)/lowered \
	    > $(HOLD_BUDGETS_BROKEN)/lowered.log 2>&1; then echo "$@: flat slacks 0.5 ns lower passed"; exit 1; fi
	grep '^check map_write input func_fast fail' $(HOLD_BUDGETS_BROKEN)/lowered/hold_budgets_check.rpt
	sed 's/^set input_min_delay .*/set input_min_delay 0.5/' $(PARTITION_SDC) > $(HOLD_BUDGETS_BROKEN)/raised.sdc
	@! cmp -s $(PARTITION_SDC) $(HOLD_BUDGETS_BROKEN)/raised.sdc || { echo "$@: no input_min_delay to raise"; exit 1; }
	if $(MAKE) --no-print-directory hold-budgets-check PARTITION_SDC=$(HOLD_BUDGETS_BROKEN)/raised.sdc \
	    HOLD_CHECK_BUDGETS=$(HOLD_BUDGETS_DIR)/budgets.txt HOLD_CHECK_FLAT=$(HOLD_BUDGETS_DIR)/flat_slacks.txt \
	    HOLD_CHECK_DIR=$(HOLD_BUDGETS_BROKEN)/raised > $(HOLD_BUDGETS_BROKEN)/raised.log 2>&1; then \
	    echo "$@: a min input delay of 0.5 ns passed"; exit 1; fi
	grep '^constraint dispatch input fail min delay 0.500 ' $(HOLD_BUDGETS_BROKEN)/raised/hold_budgets_check.rpt

.PHONY: hold-budgets hold-budgets-check own-hold-budgets-self-test

# HOLD MARGINS
# The routed partition's hold slack by endpoint with the flow's own extraction and with sign-off's, in one
# timer, and the worst hold slack of both levels in the flow's last reports and in sign-off's. Sign-off's
# figures come from the runs whose layouts are the ones in the build folder.
HOLD_MARGINS_DIR ?= $(OWN)/hold_margins

hold-margins: THREADS = $(HOLD_BUDGETS_THREADS)

hold-margins:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(P)/final/final.spef $(P)/final/summary.rpt $(T)/final/final.def $(T)/final/summary.rpt)
	@mkdir -p $(HOLD_MARGINS_DIR)/flow $(HOLD_MARGINS_DIR)/signoff
	PARTITION_NETLIST=$(P)/final/final.v PARTITION_SPEF_SLOW=$(P)/final/final.spef PARTITION_SPEF_FAST=$(P)/final/final.spef \
	    $(call own_timing_env,raycast_partition,$(PARTITION_SDC),$(HOLD_MARGINS_DIR)/flow) \
	    $(call layout,scripts/hold_endpoints.tcl,$(HOLD_MARGINS_DIR)/flow/run.log) || { tail -n 5 $(HOLD_MARGINS_DIR)/flow/run.log; exit 1; }
	$(call own_parasitics,$(P),PARTITION) && $(call own_parasitics,$(T),TOP) && \
	    { $(call own_timing_env,raycast_partition,$(PARTITION_SDC),$(HOLD_MARGINS_DIR)/signoff) \
	    $(call layout,scripts/hold_endpoints.tcl,$(HOLD_MARGINS_DIR)/signoff/run.log) || { tail -n 5 $(HOLD_MARGINS_DIR)/signoff/run.log; exit 1; }; } && \
	    python3 scripts/hold_margins.py --flow $(HOLD_MARGINS_DIR)/flow/endpoints.txt --signoff $(HOLD_MARGINS_DIR)/signoff/endpoints.txt \
	        --level raycast_partition $(P)/final/summary.rpt $$(dirname $$(dirname $$PARTITION_NETLIST))/report.json \
	        --level raycast_top $(T)/final/summary.rpt $$(dirname $$(dirname $$TOP_NETLIST))/report.json \
	        --report $(HOLD_MARGINS_DIR)/hold_margins.rpt

.PHONY: hold-margins

# A flow summary without its fast hold line must stop the comparison.
own-hold-margins-self-test:
	$(call own_need,$(P)/final/summary.rpt $(HOLD_MARGINS_DIR)/flow/endpoints.txt $(HOLD_MARGINS_DIR)/signoff/endpoints.txt $(PARTITION_SIGNOFF_RUN)/report.json)
	@mkdir -p $(OWN)/hold_margins_broken
	sed '/^func_fast *min *clk /d' $(P)/final/summary.rpt > $(OWN)/hold_margins_broken/summary.rpt
	@! cmp -s $(P)/final/summary.rpt $(OWN)/hold_margins_broken/summary.rpt || { echo "$@: no fast hold line to remove"; exit 1; }
	if python3 scripts/hold_margins.py --flow $(HOLD_MARGINS_DIR)/flow/endpoints.txt --signoff $(HOLD_MARGINS_DIR)/signoff/endpoints.txt \
	    --level raycast_partition $(OWN)/hold_margins_broken/summary.rpt $(PARTITION_SIGNOFF_RUN)/report.json \
	    --report $(OWN)/hold_margins_broken/hold_margins.rpt > $(OWN)/hold_margins_broken/run.log 2>&1; then \
	    echo "$@: a summary without its fast hold slack passed"; exit 1; fi
	grep 'gives no hold slack of clk in func_fast' $(OWN)/hold_margins_broken/run.log

.PHONY: own-hold-margins-self-test
