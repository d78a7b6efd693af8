# HAND-OFF
# The views of both levels, from the final databases and abstracts and from each level's whole sign-off
# run, whose extraction gives the SPEF. Stamps and logs stay out of the hand-off folder, so that it
# holds the listed views alone.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_WRITER := python3 scripts/handoff_manifest.py
HANDOFF_CORNERS := slow typ fast
HANDOFF_REPORTS := clock_latency.rst partition_budgets.rst

# A view from an abstract of an earlier stage would not be the routed block's.
handoff_routed = @test "$(ABSTRACT_SOURCE)" = final || \
	{ echo "$@: the partition's abstract is from $(ABSTRACT_SOURCE), and the hand-off needs the routed one"; exit 1; }

# $(call handoff_level,LEVEL,PREFIX,FOLDER,SIGNOFF_RUN): the rules of one level's views. PREFIX names the
# level's variables (PARTITION or TOP).
define handoff_level
HANDOFF_$(2)_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typ.lib _fast.lib .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) _func.sdc _shift.sdc)

$(HANDOFF_WORK)/$(1)/gds.sha256: $(3)/final/final.gds FORCE
	$$(call stamp,$(3)/final/final.gds)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/gds.sha256
	mkdir -p $$(@D)
	cp $(3)/final/final.gds $$@.new && mv $$@.new $$@

# LEF AND LIBERTY
# The LEF is the flow's abstract. The Liberty views are written again, one session a corner, from
# sign-off's extraction of the corner, which carries about 12 % more capacitance at slow than the
# flow's own.
$(HANDOFF_WORK)/$(1)/abstract.sha256: $$($(2)_ABSTRACT) FORCE
	$$(call stamp,$$($(2)_ABSTRACT))

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/abstract.sha256
	$$(handoff_routed)
	mkdir -p $$(@D)
	cp $(3)/abstract/$(1).lef $$@.new && mv $$@.new $$@

$(HANDOFF_WORK)/$(1)/liberty.sha256: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) FORCE
	$$(call stamp,$(3)/final/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	    $$($(2)_SDC) $$($(2)_FLOW)/abstract.tcl $$($(2)_INPUTS))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) &: $(HANDOFF_WORK)/$(1)/liberty.sha256
	$$(handoff_routed)
	mkdir -p $(HANDOFF_WORK)/$(1)/liberty
	for corner in $(HANDOFF_CORNERS); do \
	    $$($(2)_ENV) CORNER=$$$$corner ABSTRACT_SOURCE=final STAGE_DIR=$(HANDOFF_WORK)/$(1)/liberty STAGE_INPUT=$(3)/final/final.odb \
	    SDC_FILE=$$($(2)_SDC) SPEF_FILE=$(HANDOFF)/$(1)/$(1)_$$$$corner.spef \
	    $$(call layout,$$($(2)_FLOW)/abstract.tcl,$(HANDOFF_WORK)/$(1)/liberty/$$$$corner.log) || exit 1; \
	    cp $(HANDOFF_WORK)/$(1)/liberty/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	done

# NETLISTS
$(HANDOFF_WORK)/$(1)/netlist.sha256: $(3)/final/final.odb FORCE
	$$(call stamp,$(3)/final/final.odb $(HANDOFF_SCRIPT) $$($(2)_INPUTS))

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(HANDOFF_WORK)/$(1)/netlist.sha256
	mkdir -p $(HANDOFF)/$(1)
	$$($(2)_ENV) HANDOFF_VIEW=netlist STAGE_INPUT=$(3)/final/final.odb VIEW_DIR=$(HANDOFF)/$(1) \
	$$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_WORK)/$(1)/netlist.log)

# PARASITICS
# Sign-off's own extraction, from a run that judged this DEF and GDS.
$(HANDOFF_WORK)/$(1)/spef.sha256: $(3)/final/final.gds FORCE
	$$(call stamp,$(3)/final/final.def $(3)/final/final.gds scripts/handoff_manifest.py \
	    $$(wildcard $(4)/report.json $(4)/parasitics/*.spef))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF_WORK)/$(1)/spef.sha256
	$(HANDOFF_WRITER) parasitics --level $(1) --def $(3)/final/final.def --gds $(3)/final/final.gds --run $(4) \
	    --corners $(HANDOFF_CORNERS) --output-dir $(HANDOFF)/$(1) > $(HANDOFF_WORK)/$(1)/parasitics.txt

# CONSTRAINTS
$(HANDOFF_WORK)/$(1)/sdc.sha256: $(3)/final/final.odb $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef FORCE
	$$(call stamp,$(3)/final/final.odb $$($(2)_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(HANDOFF_SCRIPT) \
	    $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef $$($(2)_INPUTS))

$(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc &: $(HANDOFF_WORK)/$(1)/sdc.sha256
	for mode in func shift; do \
	    $$($(2)_ENV) HANDOFF_VIEW=$$$$mode STAGE_INPUT=$(3)/final/final.odb VIEW_DIR=$(HANDOFF)/$(1) SDC_FILE=$$($(2)_SDC) \
	    $$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_WORK)/$(1)/sdc_$$$$mode.log) || exit 1; \
	done
endef

$(eval $(call handoff_level,raycast_partition,PARTITION,$(P),build/signoff_p/full))
$(eval $(call handoff_level,raycast_top,TOP,$(T),build/signoff_t/full))
HANDOFF_VIEWS := $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_TOP_VIEWS)

# MANIFEST
# The clock latency report must be there. The budget report is copied where it exists.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py $(wildcard $(addprefix runs/,$(HANDOFF_REPORTS)))
	@test -s runs/clock_latency.rst || { echo "$@: no runs/clock_latency.rst, which make clock-latency writes"; exit 1; }
	@for level in raycast_partition raycast_top; do \
	    test -s $(HANDOFF_WORK)/$$level/parasitics.txt || { echo "$@: no record of $$level's parasitics"; exit 1; }; \
	done
	for report in $(HANDOFF_REPORTS); do \
	    rm -f $(HANDOFF)/$$report; \
	    if [ -f runs/$$report ]; then cp runs/$$report $(HANDOFF)/$$report; fi; \
	done
	$(HANDOFF_WRITER) manifest --root $(HANDOFF) --output $@ \
	    --note "$$(cat $(HANDOFF_WORK)/raycast_partition/parasitics.txt)" --note "$$(cat $(HANDOFF_WORK)/raycast_top/parasitics.txt)" \
	    $(if $(wildcard runs/partition_budgets.rst),,--note "runs/partition_budgets.rst does not exist, so this hand-off has no budget report.") \
	    $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) $(foreach report,$(HANDOFF_REPORTS),$(if $(wildcard runs/$(report)),$(report)))

handoff: $(HANDOFF)/MANIFEST.txt
	@cat $<

# SELF-TEST
# Copies of the hand-off made of links, each with one fault: an empty view, a missing one, a LEF whose
# supply pins are plain signals, a sign-off report that judged another DEF, and the top's SPEF given as
# the partition's. The intact copy must pass and every other one fail on its own fault.
HANDOFF_SELF_TEST := $(HANDOFF_WORK)/self_test

handoff-self-test: $(HANDOFF)/MANIFEST.txt
	rm -rf $(HANDOFF_SELF_TEST)
	mkdir -p $(HANDOFF_SELF_TEST)
	for case in intact empty missing supply; do \
	    cp -rs $(abspath $(HANDOFF)) $(HANDOFF_SELF_TEST)/$$case && rm $(HANDOFF_SELF_TEST)/$$case/MANIFEST.txt || exit 1; \
	done
	rm $(HANDOFF_SELF_TEST)/empty/raycast_top/raycast_top_typ.lib
	touch $(HANDOFF_SELF_TEST)/empty/raycast_top/raycast_top_typ.lib
	rm $(HANDOFF_SELF_TEST)/missing/raycast_partition/raycast_partition_fast.spef
	rm $(HANDOFF_SELF_TEST)/supply/raycast_partition/raycast_partition.lef
	sed -E 's/USE (POWER|GROUND) ;/USE SIGNAL ;/' $(HANDOFF)/raycast_partition/raycast_partition.lef \
	    > $(HANDOFF_SELF_TEST)/supply/raycast_partition/raycast_partition.lef
	@for case in intact empty missing supply; do \
	    $(HANDOFF_WRITER) manifest --root $(HANDOFF_SELF_TEST)/$$case --output $(HANDOFF_SELF_TEST)/$$case/MANIFEST.txt \
	        $$(sed -n 's/^ *[0-9]\+  [0-9a-f]\{64\}  //p' $(HANDOFF)/MANIFEST.txt) > $(HANDOFF_SELF_TEST)/$$case.log 2>&1; \
	    echo "$$? $$case" >> $(HANDOFF_SELF_TEST)/status.txt; \
	done
	mkdir -p $(HANDOFF_SELF_TEST)/layout
	ln -s $(abspath build/signoff_p/full/parasitics) $(HANDOFF_SELF_TEST)/layout/parasitics
	sed "s/$$(sha256sum $(P)/final/final.def | cut -d ' ' -f 1)/$$(printf '0%.0s' $$(seq 64))/" build/signoff_p/full/report.json \
	    > $(HANDOFF_SELF_TEST)/layout/report.json
	@! cmp -s build/signoff_p/full/report.json $(HANDOFF_SELF_TEST)/layout/report.json || \
	    { echo "$@: the sign-off report names no hash of $(P)/final/final.def to change"; exit 1; }
	@$(HANDOFF_WRITER) parasitics --level raycast_partition --def $(P)/final/final.def --gds $(P)/final/final.gds \
	    --run $(HANDOFF_SELF_TEST)/layout --corners $(HANDOFF_CORNERS) --output-dir $(HANDOFF_SELF_TEST)/layout/views \
	    > $(HANDOFF_SELF_TEST)/layout.log 2>&1; echo "$$? layout" >> $(HANDOFF_SELF_TEST)/status.txt
	mkdir -p $(HANDOFF_SELF_TEST)/annotation
	for corner in slow fast; do \
	    ln -s $(abspath $(HANDOFF))/raycast_top/raycast_top_$$corner.spef $(HANDOFF_SELF_TEST)/annotation/raycast_partition_$$corner.spef; \
	done
	@$(PARTITION_ENV) HANDOFF_VIEW=func STAGE_INPUT=$(P)/final/final.odb VIEW_DIR=$(HANDOFF_SELF_TEST)/annotation SDC_FILE=$(PARTITION_SDC) \
	    $(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_SELF_TEST)/annotation.log); echo "$$? annotation" >> $(HANDOFF_SELF_TEST)/status.txt
	@cat $(HANDOFF_SELF_TEST)/status.txt
	@grep -q '^0 intact$$' $(HANDOFF_SELF_TEST)/status.txt || { echo "$@: the intact copy failed"; cat $(HANDOFF_SELF_TEST)/intact.log; exit 1; }
	@for expected in "empty:raycast_top/raycast_top_typ.lib: empty" "missing:raycast_partition/raycast_partition_fast.spef: missing" \
	    "supply:raycast_partition.lef: supply pins none" "layout:judged another $(P)/final/final.def" \
	    "annotation:the SPEF is not of this layout"; do \
	    case=$${expected%%:*}; message=$${expected#*:}; \
	    grep -q "^[1-9][0-9]* $$case$$" $(HANDOFF_SELF_TEST)/status.txt || { echo "$@: the $$case copy did not fail"; exit 1; }; \
	    grep -F "$$message" $(HANDOFF_SELF_TEST)/$$case.log || { echo "$@: the $$case copy failed, but not on its fault"; \
	        cat $(HANDOFF_SELF_TEST)/$$case.log; exit 1; }; \
	done

# VIEW CHECK
# The top's slow Liberty view in a wrapper of one instance, against flat timing of both levels, port group
# by port group. It checks the view, not the design, and runs outside CI.
VIEW_CHECK_DIR := $(OWN)/view_check
VIEW_CHECK_SCRIPT := scripts/handoff_view_check.tcl

# $(call view_side,FLAT_REPORT,FOLDER): times the view and compares it with a flat report.
view_side = mkdir -p $(2) && VIEW_SIDE=view LEVEL=raycast_top SDC_FILE=$(TOP_SDC) REPORT_DIR=$(2) FLAT_REPORT=$(1) \
	VIEW_LIB=$(HANDOFF)/raycast_top/raycast_top_slow.lib VIEW_NETLIST=$(HANDOFF)/raycast_top/raycast_top.v \
	$(call layout,$(VIEW_CHECK_SCRIPT),$(2)/run.log)

handoff-view-check: $(HANDOFF)/raycast_top/raycast_top_slow.lib $(HANDOFF)/raycast_top/raycast_top.v
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(T)/final/final.v $(T)/final/final.def)
	$(call own_timing,top,$(TOP_SDC),$(VIEW_CHECK_SCRIPT),$(VIEW_CHECK_DIR)/flat,port_slack.rpt,VIEW_SIDE=flat)
	$(call view_side,$(VIEW_CHECK_DIR)/flat/port_slack.rpt,$(VIEW_CHECK_DIR)/view); \
	    status=$$?; cat $(VIEW_CHECK_DIR)/view/port_slack.rpt || { tail -n 5 $(VIEW_CHECK_DIR)/view/run.log; exit 1; }; exit $$status

# A flat report that gives the test inputs paths, which the view has none of, must fail.
handoff-view-check-self-test: $(HANDOFF)/raycast_top/raycast_top_slow.lib $(HANDOFF)/raycast_top/raycast_top.v
	$(call own_need,$(VIEW_CHECK_DIR)/flat/port_slack.rpt)
	@mkdir -p $(VIEW_CHECK_DIR)/broken
	sed 's/^slack test in none none$$/slack test in 1.0000 1.0000/' $(VIEW_CHECK_DIR)/flat/port_slack.rpt > $(VIEW_CHECK_DIR)/broken/flat.rpt
	@! cmp -s $(VIEW_CHECK_DIR)/flat/port_slack.rpt $(VIEW_CHECK_DIR)/broken/flat.rpt || { echo "$@: no test group line to change"; exit 1; }
	if $(call view_side,$(VIEW_CHECK_DIR)/broken/flat.rpt,$(VIEW_CHECK_DIR)/broken/view); then \
	    echo "$@: a test group with paths on the flat side alone passed"; exit 1; fi
	grep '^check test in setup fail' $(VIEW_CHECK_DIR)/broken/view/port_slack.rpt

.PHONY: handoff handoff-self-test handoff-view-check handoff-view-check-self-test
