# HAND-OFF
# The views of both levels, from the final databases and abstracts and from each level's whole sign-off
# run, whose extraction gives the SPEF. Stamps and logs stay out of the hand-off folder, so that it
# holds the listed views alone.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_WRITER := python3 scripts/handoff_manifest.py
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# $(call handoff_sdc_names,PREFIX): the SDC views, one for each mode and corner.
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)$(mode)_$(corner).sdc))
HANDOFF_REPORTS := clock_latency.rst partition_budgets.rst

# A view from an abstract of an earlier stage would not be the routed block's.
handoff_routed = @test "$(ABSTRACT_SOURCE)" = final || \
	{ echo "$@: the partition's abstract is from $(ABSTRACT_SOURCE), and the hand-off needs the routed one"; exit 1; }

# $(call handoff_abstract_liberty,LEVEL,FOLDER): the Liberty views copied from the level's abstract.
define handoff_abstract_liberty
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) &: $(HANDOFF_WORK)/$(1)/abstract.sha256
	$$(handoff_routed)
	mkdir -p $(HANDOFF)/$(1)
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(2)/abstract/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	done
endef

# $(call handoff_written_liberty,LEVEL,PREFIX,FOLDER): the Liberty views written from the hand-off's SPEF.
define handoff_written_liberty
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
endef

# $(call handoff_level,LEVEL,PREFIX,FOLDER,SIGNOFF_RUN): the rules of one level's views. PREFIX names the
# level's variables (PARTITION or TOP).
define handoff_level
HANDOFF_$(2)_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typ.lib _fast.lib .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(call handoff_sdc_names,_))

$(HANDOFF_WORK)/$(1)/gds.sha256: $(3)/final/final.gds FORCE
	$$(call stamp,$(3)/final/final.gds)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/gds.sha256
	mkdir -p $$(@D)
	cp $(3)/final/final.gds $$@.new && mv $$@.new $$@

# LEF AND LIBERTY
# The LEF is the flow's abstract. The partition's Liberty views are its abstract's, which the top's flow
# and sign-off read too, written from sign-off's extraction. The top's are written again here, one
# session a corner, from its own sign-off's extraction, which carries about 12 % more capacitance at slow
# than the flow's.
$(HANDOFF_WORK)/$(1)/abstract.sha256: $$($(2)_ABSTRACT) FORCE
	$$(call stamp,$$($(2)_ABSTRACT))

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/abstract.sha256
	$$(handoff_routed)
	mkdir -p $$(@D)
	cp $(3)/abstract/$(1).lef $$@.new && mv $$@.new $$@

$(if $(filter PARTITION,$(2)),$(call handoff_abstract_liberty,$(1),$(3)),$(call handoff_written_liberty,$(1),$(2),$(3)))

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
# One SDC for each mode and corner, each written in a session with that corner alone, as sign-off reads
# the level's SDC, so that every port budget counts from the register nearest the mean at that corner.
$(HANDOFF_WORK)/$(1)/sdc.sha256: $(3)/final/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) FORCE
	$$(call stamp,$(3)/final/final.odb $$($(2)_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(HANDOFF_SCRIPT) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $$($(2)_INPUTS))

$(call handoff_sdc_names,$(HANDOFF)/$(1)/$(1)_) &: $(HANDOFF_WORK)/$(1)/sdc.sha256
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $$($(2)_ENV) HANDOFF_VIEW=$$$$mode CORNER=$$$$corner STAGE_INPUT=$(3)/final/final.odb VIEW_DIR=$(HANDOFF)/$(1) \
	    SDC_FILE=$$($(2)_SDC) $$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_WORK)/$(1)/sdc_$$$${mode}_$$$${corner}.log) || exit 1; \
	done; done
endef

$(eval $(call handoff_level,raycast_partition,PARTITION,$(P),build/signoff_p/full))
$(eval $(call handoff_level,raycast_top,TOP,$(T),build/signoff_t/full))
HANDOFF_VIEWS := $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_TOP_VIEWS)

# MANIFEST
# The clock latency report must be there. The budget report is copied where it exists. The manifest is
# written only after the views have passed the view check below.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/view_check.txt scripts/handoff_manifest.py \
	$(wildcard $(addprefix runs/,$(HANDOFF_REPORTS)))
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
	    --note "$$(cat $(HANDOFF_WORK)/view_check.txt)" \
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

# SDC CHECK
# Each written SDC read back at its own corner against the level's SDC read there, in sessions of one
# corner each, on the hand-off netlist with the hand-off SPEF: every port's input and output delays with
# their clocks and references, the drivers with the slews that they give, and the loads. It reads the
# views that exist and runs outside CI.
HANDOFF_SDC_CHECK_DIR ?= $(OWN)/handoff_sdc_check
HANDOFF_SDC_CHECK_SCRIPT := scripts/handoff_sdc_check.tcl
HANDOFF_SDC_SOURCE ?= $(HANDOFF)
HANDOFF_SDC_FILES = $(foreach level,raycast_partition raycast_top,$(call handoff_sdc_names,$(HANDOFF_SDC_SOURCE)/$(level)/$(level)_))

# $(call handoff_sdc_side,LEVEL,PREFIX,FOLDER,SIDE,SDC): reads one SDC at $$mode and $$corner into $$run.
handoff_sdc_side = $($(2)_ENV) LEVEL=$(1) MODE=$$mode CORNER=$$corner NETLIST_FILE=$(HANDOFF_SDC_SOURCE)/$(1)/$(1).v \
	SPEF_FILE=$(HANDOFF_SDC_SOURCE)/$(1)/$(1)_$$corner.spef SDC_SIDE=$(4) SDC_FILE=$(5) TABLE_DIR=$$run \
	$(call layout,$(HANDOFF_SDC_CHECK_SCRIPT),$$run/$(4).log)

# $(call handoff_sdc_level,LEVEL,PREFIX,FOLDER): every mode and corner of one level. A session that stops
# fails its check.
define handoff_sdc_level
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    run=$(HANDOFF_SDC_CHECK_DIR)/$(1)_$${mode}_$$corner; rm -rf $$run; mkdir -p $$run; side=level; \
	    $(call handoff_sdc_side,$(1),$(2),$(3),level,$($(2)_SDC)) && side=handoff && \
	    $(call handoff_sdc_side,$(1),$(2),$(3),handoff,$(HANDOFF_SDC_SOURCE)/$(1)/$(1)_$${mode}_$$corner.sdc) && side=; \
	    if [ -n "$$side" ] && [ ! -s $$run/check.rpt ]; then \
	        echo "check $(1) $$mode $$corner fail: the $$side session stopped: $$(tail -n 1 $$run/$$side.log)" > $$run/check.rpt; fi; \
	    cat $$run/check.rpt >> $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt || exit 1; \
	done; done
endef

handoff-sdc-check:
	$(call own_need,$(foreach level,raycast_partition raycast_top,$(HANDOFF_SDC_SOURCE)/$(level)/$(level).v) $(HANDOFF_SDC_FILES) \
	    $(foreach level,raycast_partition raycast_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_SOURCE)/$(level)/$(level)_$(corner).spef)))
	@rm -rf $(HANDOFF_SDC_CHECK_DIR)
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	$(call handoff_sdc_level,raycast_partition,PARTITION,$(P))
	$(call handoff_sdc_level,raycast_top,TOP,$(T))
	@passed=$$(grep -c '^check .* pass:' $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt); \
	    failed=$$(grep -c '^check .* fail:' $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt); \
	    echo "handoff sdc: $$passed passed, $$failed failed" >> $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt; \
	    cat $(HANDOFF_SDC_CHECK_DIR)/handoff_sdc.rpt; \
	    [ $$failed -eq 0 ] && [ $$passed -eq $(words $(HANDOFF_SDC_FILES)) ]

# SDC CHECK SELF-TEST
# Copies of the hand-off made of links, each with one fault: the partition's slow func SDC given as its
# fast one, so that its budgets count from the slow corner's register, and the top's fast func SDC with
# its drivers in the slow library, as written with both corners loaded. Each must fail on its own file
# alone. So must the top's typical checks on a hand-off whose top SPEF at typical is the partition's.
HANDOFF_SDC_BROKEN := $(HANDOFF_SDC_CHECK_DIR)_broken

handoff-sdc-check-self-test:
	$(call own_need,$(HANDOFF)/raycast_partition/raycast_partition_func_slow.sdc $(HANDOFF)/raycast_top/raycast_top_func_fast.sdc)
	rm -rf $(HANDOFF_SDC_BROKEN)
	mkdir -p $(HANDOFF_SDC_BROKEN)
	for case in corner library; do cp -rs $(abspath $(HANDOFF)) $(HANDOFF_SDC_BROKEN)/$$case || exit 1; done
	rm $(HANDOFF_SDC_BROKEN)/corner/raycast_partition/raycast_partition_func_fast.sdc
	cp $(HANDOFF)/raycast_partition/raycast_partition_func_slow.sdc $(HANDOFF_SDC_BROKEN)/corner/raycast_partition/raycast_partition_func_fast.sdc
	rm $(HANDOFF_SDC_BROKEN)/library/raycast_top/raycast_top_func_fast.sdc
	sed 's/^set_driving_cell /set_driving_cell -library $(basename $(notdir $(STDCELL_SLOW_LIB))) /' \
	    $(HANDOFF)/raycast_top/raycast_top_func_fast.sdc > $(HANDOFF_SDC_BROKEN)/library/raycast_top/raycast_top_func_fast.sdc
	@! cmp -s $(HANDOFF)/raycast_top/raycast_top_func_fast.sdc $(HANDOFF_SDC_BROKEN)/library/raycast_top/raycast_top_func_fast.sdc || \
	    { echo "$@: no driver to name in the slow library"; exit 1; }
	@for expected in "corner:raycast_partition func fast" "library:raycast_top func fast"; do \
	    case=$${expected%%:*}; check=$${expected#*:}; \
	    if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_SOURCE=$(HANDOFF_SDC_BROKEN)/$$case \
	        HANDOFF_SDC_CHECK_DIR=$(HANDOFF_SDC_BROKEN)/$$case.run > $(HANDOFF_SDC_BROKEN)/$$case.log 2>&1; then \
	        echo "$@: the $$case copy passed"; exit 1; fi; \
	    grep "^check $$check fail" $(HANDOFF_SDC_BROKEN)/$$case.run/handoff_sdc.rpt || \
	        { echo "$@: the $$case copy did not fail on its fault"; cat $(HANDOFF_SDC_BROKEN)/$$case.log; exit 1; }; \
	    grep -x "handoff sdc: $$(( $(words $(HANDOFF_SDC_FILES)) - 1 )) passed, 1 failed" $(HANDOFF_SDC_BROKEN)/$$case.run/handoff_sdc.rpt || \
	        { echo "$@: the $$case copy failed on other files too"; cat $(HANDOFF_SDC_BROKEN)/$$case.run/handoff_sdc.rpt; exit 1; }; \
	done
	cp -rs $(abspath $(HANDOFF)) $(HANDOFF_SDC_BROKEN)/parasitics
	rm $(HANDOFF_SDC_BROKEN)/parasitics/raycast_top/raycast_top_typ.spef
	ln -s $(abspath $(HANDOFF))/raycast_partition/raycast_partition_typ.spef $(HANDOFF_SDC_BROKEN)/parasitics/raycast_top/raycast_top_typ.spef
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_SOURCE=$(HANDOFF_SDC_BROKEN)/parasitics \
	    HANDOFF_SDC_CHECK_DIR=$(HANDOFF_SDC_BROKEN)/parasitics.run > $(HANDOFF_SDC_BROKEN)/parasitics.log 2>&1; then \
	    echo "$@: the top's netlist with the partition's SPEF passed"; exit 1; fi
	for mode in func shift; do \
	    grep "^check raycast_top $$mode typ fail: .*the SPEF does not fit the netlist" $(HANDOFF_SDC_BROKEN)/parasitics.run/handoff_sdc.rpt || \
	        { echo "$@: the $$mode check of the top at typical did not fail on its SPEF"; exit 1; }; \
	done
	grep -x "handoff sdc: $$(( $(words $(HANDOFF_SDC_FILES)) - 2 )) passed, 2 failed" $(HANDOFF_SDC_BROKEN)/parasitics.run/handoff_sdc.rpt

.PHONY: handoff-sdc-check handoff-sdc-check-self-test

# VIEW CHECK
# Timing views against flat timing of both levels in func and in shift: the top's slow view at setup and
# hold and its fast view at hold, port group by port group, and the partition's slow view at setup and
# fast view at hold, at the boundary of each instance in the top. Each typical view is timed at setup and
# hold against a flat run at typical. Each level's fast view must also have every clock-to-output arc
# below the slow view's, and the typical view between the two. The partition's rows are judged with the inputs of
# every gate timed apart, since a view cannot show that several instances' outputs carry one signal, and
# the share that joint inputs add flat is bounded on its own. It checks the views, not the design, and
# reads the views and layouts that exist. make handoff runs it before the manifest, and CI does not.
VIEW_CHECK_DIR ?= $(OWN)/view_check
VIEW_CHECK_SCRIPT := scripts/handoff_view_check.tcl
VIEW_CHECK_FLAT := $(VIEW_CHECK_DIR)/flat/port_slack.rpt
VIEW_CHECK_FLAT_TYP := $(VIEW_CHECK_DIR)/flat_typ/port_slack.rpt
TOP_VIEW_DIR ?= $(HANDOFF)/raycast_top
PARTITION_VIEW_DIR ?= $(HANDOFF)/raycast_partition
VIEW_CHECK_VIEWS = $(TOP_VIEW_DIR)/raycast_top_slow.lib $(TOP_VIEW_DIR)/raycast_top_typ.lib $(TOP_VIEW_DIR)/raycast_top_fast.lib \
	$(TOP_VIEW_DIR)/raycast_top.v $(PARTITION_VIEW_DIR)/raycast_partition_slow.lib $(PARTITION_VIEW_DIR)/raycast_partition_typ.lib \
	$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib
VIEW_CHECK_REPORTS = $(addprefix $(VIEW_CHECK_DIR)/,top_slow/port_slack.rpt top_fast/port_slack.rpt partition/port_slack.rpt \
	top_typ/port_slack.rpt partition_typ/port_slack.rpt corners/raycast_partition.rpt corners/raycast_top.rpt)
VIEW_CHECK_RECORD ?= runs/view_checks.rst
# A sentence naming the run in the record, such as the release that it checks.
VIEW_CHECK_RUN ?=

# $(call view_top,CORNER,LIBERTY,FOLDER[,FLAT_REPORT]): times the top's view of one corner in a wrapper against
# the flat run.
view_top = rm -f $(3)/port_slack.rpt && mkdir -p $(3) && VIEW_SIDE=top VIEW_CORNER=$(1) SDC_FILE=$(TOP_SDC) REPORT_DIR=$(3) \
	FLAT_REPORT=$(or $(4),$(VIEW_CHECK_FLAT)) VIEW_LIB=$(2) VIEW_NETLIST=$(TOP_VIEW_DIR)/raycast_top.v \
	$(call layout,$(VIEW_CHECK_SCRIPT),$(3)/run.log)

# $(call view_partition,SLOW,FAST,FOLDER[,FLAT_REPORT]): times the top's netlist on the partition's views against
# the flat run.
view_partition = rm -f $(3)/port_slack.rpt && mkdir -p $(3) && $(call own_parasitics,$(T),TOP) && VIEW_SIDE=partition \
	VIEW_SLOW_LIB=$(1) VIEW_FAST_LIB=$(2) FLAT_REPORT=$(or $(4),$(VIEW_CHECK_FLAT)) $(call own_timing_env,raycast_top,$(TOP_SDC),$(3)) \
	$(call layout,$(VIEW_CHECK_SCRIPT),$(3)/run.log)

# $(call view_partition_typ,TYP,FOLDER[,FLAT_REPORT]): the same with the partition's typical view, setup and
# hold at typical, against the flat run at typical.
view_partition_typ = rm -f $(2)/port_slack.rpt && mkdir -p $(2) && $(call own_parasitics,$(T),TOP) && \
	$(call own_parasitics_typ,$(T),TOP) && VIEW_SIDE=partition VIEW_CORNERS="typ typ" VIEW_TYP_LIB=$(1) \
	FLAT_REPORT=$(or $(3),$(VIEW_CHECK_FLAT_TYP)) $(call own_timing_env,raycast_top,$(TOP_SDC),$(2)) \
	$(call layout,$(VIEW_CHECK_SCRIPT),$(2)/run.log)

# $(call view_corners,LEVEL,SLOW,TYP,FAST,FOLDER): the clock-to-output arcs of a level's three views.
view_corners = rm -f $(5)/$(1).rpt && mkdir -p $(5) && VIEW_SIDE=corners VIEW_LEVEL=$(1) VIEW_SLOW_LIB=$(2) VIEW_TYP_LIB=$(3) \
	VIEW_FAST_LIB=$(4) REPORT_DIR=$(5) tclsh $(VIEW_CHECK_SCRIPT)

# $(call view_show,REPORT): prints a report, or the end of its run's log when it wrote none.
view_show = cat $(1) || { tail -n 5 $$(dirname $(1))/run.log; false; }

handoff-view-check:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(T)/final/final.v $(T)/final/final.def $(VIEW_CHECK_VIEWS))
	$(call own_timing,top,$(TOP_SDC),$(VIEW_CHECK_SCRIPT),$(VIEW_CHECK_DIR)/flat,port_slack.rpt,VIEW_SIDE=flat)
	@rm -f $(VIEW_CHECK_FLAT_TYP)
	@mkdir -p $(VIEW_CHECK_DIR)/flat_typ
	$(call own_parasitics,$(P),PARTITION) && $(call own_parasitics_typ,$(P),PARTITION) && $(call own_parasitics,$(T),TOP) && \
	    $(call own_parasitics_typ,$(T),TOP) && VIEW_SIDE=flat FLAT_CORNERS=typ VIEW_CORNERS="typ typ" \
	    $(call own_timing_env,raycast_top,$(TOP_SDC),$(VIEW_CHECK_DIR)/flat_typ) \
	    $(call layout,$(VIEW_CHECK_SCRIPT),$(VIEW_CHECK_DIR)/flat_typ/run.log) || { tail -n 5 $(VIEW_CHECK_DIR)/flat_typ/run.log; exit 1; }
	status=0; \
	$(call view_top,slow,$(TOP_VIEW_DIR)/raycast_top_slow.lib,$(VIEW_CHECK_DIR)/top_slow) || status=1; \
	$(call view_top,fast,$(TOP_VIEW_DIR)/raycast_top_fast.lib,$(VIEW_CHECK_DIR)/top_fast) || status=1; \
	$(call view_top,typ,$(TOP_VIEW_DIR)/raycast_top_typ.lib,$(VIEW_CHECK_DIR)/top_typ,$(VIEW_CHECK_FLAT_TYP)) || status=1; \
	$(call view_partition,$(PARTITION_VIEW_DIR)/raycast_partition_slow.lib,$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib,$(VIEW_CHECK_DIR)/partition) \
	    || status=1; \
	$(call view_partition_typ,$(PARTITION_VIEW_DIR)/raycast_partition_typ.lib,$(VIEW_CHECK_DIR)/partition_typ) || status=1; \
	$(call view_corners,raycast_partition,$(PARTITION_VIEW_DIR)/raycast_partition_slow.lib,$(PARTITION_VIEW_DIR)/raycast_partition_typ.lib,$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib,$(VIEW_CHECK_DIR)/corners) \
	    || status=1; \
	$(call view_corners,raycast_top,$(TOP_VIEW_DIR)/raycast_top_slow.lib,$(TOP_VIEW_DIR)/raycast_top_typ.lib,$(TOP_VIEW_DIR)/raycast_top_fast.lib,$(VIEW_CHECK_DIR)/corners) \
	    || status=1; \
	for report in $(VIEW_CHECK_REPORTS); do $(call view_show,$$report) || status=1; done; \
	$(call own_parasitics,$(P),PARTITION) && $(call own_parasitics_typ,$(P),PARTITION) && $(call own_parasitics,$(T),TOP) && \
	$(call own_parasitics_typ,$(T),TOP) && \
	VIEW_SIDE=record REPORT_DIR=$(VIEW_CHECK_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_RECORD=$(VIEW_CHECK_RECORD) VIEW_RUN="$(VIEW_CHECK_RUN)" \
	    LAYOUT_SOURCES="$(OWN_SOURCES)" VIEW_FILES="$(VIEW_CHECK_VIEWS)" \
	    PARASITIC_FILES="$$TOP_NETLIST $$TOP_SPEF_SLOW $$TOP_SPEF_TYP $$TOP_SPEF_FAST $$PARTITION_NETLIST $$PARTITION_SPEF_SLOW $$PARTITION_SPEF_TYP $$PARTITION_SPEF_FAST" \
	    tclsh $(VIEW_CHECK_SCRIPT) || status=1; \
	grep -h '^view check ' $(VIEW_CHECK_REPORTS); exit $$status

# The hand-off's own run of the check, which its manifest waits for. A failed check leaves no manifest.
$(HANDOFF_WORK)/view_check.txt: $(HANDOFF_VIEWS) $(VIEW_CHECK_SCRIPT) scripts/flat_setup.tcl scripts/partition_ports.tcl $(TOP_SDC) $(LAYOUT_HOOKS)
	@rm -f $@ $(HANDOFF)/MANIFEST.txt
	$(MAKE) --no-print-directory handoff-view-check TOP_VIEW_DIR=$(HANDOFF)/raycast_top PARTITION_VIEW_DIR=$(HANDOFF)/raycast_partition
	grep -h '^view check ' $(VIEW_CHECK_REPORTS) | paste -sd ';' | sed 's/;/; /g' > $@

# SELF-TEST
# A flat report that gives the test inputs paths in both modes, which the view has none of, must fail in
# both. So must each comparison on one wrong view, in func and in shift: the top's fast view and the
# partition's fast view with their hold constraints, and the partition's slow view with its setup
# constraints, lowered by VIEW_OFFSET, and the partition's typical view with both lowered. So must a
# fast partition view whose clock-to-output lies VIEW_LATE later, beyond the slow view's, and a typical
# one so late. So must a flat report in which joint inputs take VIEW_JOINT
# more from one partition row, which leaves its residual and raises its joint-input share above the bound.
VIEW_OFFSET ?= 0.1
VIEW_LATE ?= 3.0
VIEW_JOINT ?= 0.2
VIEW_BROKEN := $(VIEW_CHECK_DIR)/broken

# $(call view_offset,LIBERTY,TYPE,AMOUNT,OUTPUT): a copy of a view with every value of one timing type moved.
view_offset = VIEW_SIDE=offset REPORT_DIR=$(VIEW_BROKEN) VIEW_LIB=$(1) OFFSET_TYPE=$(2) OFFSET_AMOUNT=$(3) VIEW_OUTPUT=$(4) \
	tclsh $(VIEW_CHECK_SCRIPT)

handoff-view-check-self-test:
	$(call own_need,$(VIEW_CHECK_FLAT) $(VIEW_CHECK_FLAT_TYP) $(T)/final/final.def $(VIEW_CHECK_VIEWS))
	@rm -rf $(VIEW_BROKEN)
	@mkdir -p $(VIEW_BROKEN)
	sed -E 's/^slack (func|shift)_slow test in none none$$/slack \1_slow test in 1.0000 1.0000/' $(VIEW_CHECK_FLAT) > $(VIEW_BROKEN)/flat.rpt
	@test $$(diff $(VIEW_CHECK_FLAT) $(VIEW_BROKEN)/flat.rpt | grep -c '^>') -eq 2 || { echo "$@: no test group line of each mode to change"; exit 1; }
	if $(call view_top,slow,$(TOP_VIEW_DIR)/raycast_top_slow.lib,$(VIEW_BROKEN)/test_paths,$(VIEW_BROKEN)/flat.rpt); then \
	    echo "$@: a test group with paths on the flat side alone passed"; exit 1; fi
	grep -E '^check (func|shift)_slow test in setup fail' $(VIEW_BROKEN)/test_paths/port_slack.rpt
	@test $$(grep -c -E '^check (func|shift)_slow test in setup fail' $(VIEW_BROKEN)/test_paths/port_slack.rpt) -eq 2 || \
	    { echo "$@: the test group did not fail in both modes"; exit 1; }
	$(call view_offset,$(TOP_VIEW_DIR)/raycast_top_fast.lib,hold_rising,-$(VIEW_OFFSET),$(VIEW_BROKEN)/raycast_top_fast.lib)
	if $(call view_top,fast,$(VIEW_BROKEN)/raycast_top_fast.lib,$(VIEW_BROKEN)/top_fast); then \
	    echo "$@: the top's fast view with hold lowered by $(VIEW_OFFSET) ns passed"; exit 1; fi
	for mode in func shift; do \
	    grep -m 3 "^check $${mode}_fast [a-z_]* in hold fail" $(VIEW_BROKEN)/top_fast/port_slack.rpt || \
	        { echo "$@: no $$mode row of the top's fast view failed"; exit 1; }; \
	done
	$(call view_offset,$(PARTITION_VIEW_DIR)/raycast_partition_slow.lib,setup_rising,-$(VIEW_OFFSET),$(VIEW_BROKEN)/raycast_partition_slow.lib)
	$(call view_offset,$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib,hold_rising,-$(VIEW_OFFSET),$(VIEW_BROKEN)/raycast_partition_fast.lib)
	if $(call view_partition,$(VIEW_BROKEN)/raycast_partition_slow.lib,$(VIEW_BROKEN)/raycast_partition_fast.lib,$(VIEW_BROKEN)/partition); then \
	    echo "$@: the partition's views with setup and hold lowered by $(VIEW_OFFSET) ns passed"; exit 1; fi
	for mode in func shift; do for check in setup hold; do \
	    grep -m 3 "^check $$mode u_partition_[a-z]* [a-z_]* in [a-z]* $$check fail" $(VIEW_BROKEN)/partition/port_slack.rpt || \
	        { echo "$@: no $$mode $$check row of the partition's views failed"; exit 1; }; \
	done; done
	$(call view_offset,$(PARTITION_VIEW_DIR)/raycast_partition_typ.lib,setup_rising,-$(VIEW_OFFSET),$(VIEW_BROKEN)/typ_setup.lib)
	$(call view_offset,$(VIEW_BROKEN)/typ_setup.lib,hold_rising,-$(VIEW_OFFSET),$(VIEW_BROKEN)/raycast_partition_typ.lib)
	if $(call view_partition_typ,$(VIEW_BROKEN)/raycast_partition_typ.lib,$(VIEW_BROKEN)/partition_typ); then \
	    echo "$@: the partition's typical view with setup and hold lowered by $(VIEW_OFFSET) ns passed"; exit 1; fi
	for mode in func shift; do for check in setup hold; do \
	    grep -m 3 "^check $$mode u_partition_[a-z]* [a-z_]* in [a-z]* $$check fail" $(VIEW_BROKEN)/partition_typ/port_slack.rpt || \
	        { echo "$@: no $$mode $$check row of the partition's typical view failed"; exit 1; }; \
	done; done
	$(call view_offset,$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib,rising_edge,$(VIEW_LATE),$(VIEW_BROKEN)/raycast_partition_late.lib)
	if $(call view_corners,raycast_partition,$(PARTITION_VIEW_DIR)/raycast_partition_slow.lib,$(PARTITION_VIEW_DIR)/raycast_partition_typ.lib,$(VIEW_BROKEN)/raycast_partition_late.lib,$(VIEW_BROKEN)/corners); then \
	    echo "$@: a fast partition view with its clock-to-output $(VIEW_LATE) ns later passed"; exit 1; fi
	grep -m 3 '^check clock_to_output raycast_partition fail' $(VIEW_BROKEN)/corners/raycast_partition.rpt
	$(call view_offset,$(PARTITION_VIEW_DIR)/raycast_partition_typ.lib,rising_edge,$(VIEW_LATE),$(VIEW_BROKEN)/raycast_partition_typ_late.lib)
	if $(call view_corners,raycast_partition,$(PARTITION_VIEW_DIR)/raycast_partition_slow.lib,$(VIEW_BROKEN)/raycast_partition_typ_late.lib,$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib,$(VIEW_BROKEN)/corners_typ); then \
	    echo "$@: a typical partition view with its clock-to-output $(VIEW_LATE) ns later passed"; exit 1; fi
	grep -m 3 '^check clock_to_output raycast_partition fail: .* in the typical view, outside' $(VIEW_BROKEN)/corners_typ/raycast_partition.rpt
	@! grep -q 'check clock_to_output raycast_partition fail: .* in the fast view' $(VIEW_BROKEN)/corners_typ/raycast_partition.rpt || \
	    { echo "$@: the late typical view failed the comparison of slow and fast"; exit 1; }
	awk -v amount=$(VIEW_JOINT) '$$1 == "boundary" && $$2 == "func" && $$3 == "u_partition_ne" && $$4 == "map_write" && $$5 == "out" \
	    { $$7 = sprintf("%.4f", $$7 - amount); changed++ } { print } END { exit changed != 1 }' $(VIEW_CHECK_FLAT) > $(VIEW_BROKEN)/joint.rpt || \
	    { echo "$@: no one map-write output row of u_partition_ne to change"; exit 1; }
	if $(call view_partition,$(PARTITION_VIEW_DIR)/raycast_partition_slow.lib,$(PARTITION_VIEW_DIR)/raycast_partition_fast.lib,$(VIEW_BROKEN)/joint,$(VIEW_BROKEN)/joint.rpt); then \
	    echo "$@: a joint-input share raised by $(VIEW_JOINT) ns passed"; exit 1; fi
	grep '^check func u_partition_ne map_write out register setup fail: joint-input share' $(VIEW_BROKEN)/joint/port_slack.rpt
	@test $$(grep -c '^check .* fail' $(VIEW_BROKEN)/joint/port_slack.rpt) -eq 1 || \
	    { echo "$@: the raised share did not fail its one row alone"; exit 1; }

.PHONY: handoff handoff-self-test handoff-view-check handoff-view-check-self-test
