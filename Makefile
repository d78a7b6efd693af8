SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Layout stages run on a pinned count of 8 threads, the count that release 1.3's layouts were made with.
THREADS ?= 8
export THREADS

.DEFAULT_GOAL := all
all: partition-abstract partition-final partition-picture
.PHONY: all

# KIT
# The kit's views as the open flow's platform holds them, which sign-off reads too.
PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SIGNOFF_SDC_DIR := /opt/signoff
PYTHON_EXE ?= python3
KIT_FILES := $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_SLOW_LIB) $(STDCELL_TYP_LIB) $(STDCELL_FAST_LIB) \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl $(LAYOUT_HOOKS)

# The platform's copies of the SRAM timing views give A_DOUT a capacitance limit of 6.4e-14 pF (a unit
# slip of 64 fF), which no repair can meet, so the SRAM timing views come from the kit itself.
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# An SRAM's LEF comes from the platform where it has one, else from the kit.
sram_lefs = $(foreach m,$(1),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef))
sram_libs = $(foreach m,$(1),$(SRAM_LIB_DIR)/$(m)_$(2).lib)

# $(call macro_views,LEFS,SLOW,TYP,FAST): the environment that names a level's macro views.
macro_views = MACRO_LEFS="$(strip $(1))" MACRO_SLOW_LIBS="$(strip $(2))" MACRO_TYP_LIBS="$(strip $(3))" \
	MACRO_FAST_LIBS="$(strip $(4))"

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds their
# sha256 sums and the settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# PARTITION
P ?= build/raycast_partition
# The RTL files are those that the design's description names.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL ?= $(call design_files,designs/raycast_partition.json)
PARTITION_SDC ?= constraints/raycast_partition.sdc
PARTITION_FLOW := flow/partition
PARTITION_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist
PARTITION_VIEWS := $(call sram_lefs,$(PARTITION_SRAMS)) $(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(call sram_libs,$(PARTITION_SRAMS),$(c)))
PARTITION_ENV := $(call macro_views,$(call sram_lefs,$(PARTITION_SRAMS)),$(call sram_libs,$(PARTITION_SRAMS),slow_1p08V_125C),\
	$(call sram_libs,$(PARTITION_SRAMS),typ_1p20V_25C),$(call sram_libs,$(PARTITION_SRAMS),fast_1p32V_m55C))
PARTITION_INPUTS := $(KIT_FILES) $(PARTITION_VIEWS) $(PARTITION_FLOW)/views.tcl

$(P)/synth/inputs.sha256: FORCE
	$(call stamp,$(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl $(PARTITION_INPUTS))

$(P)/synth/synth.v: $(P)/synth/inputs.sha256
	$(PARTITION_ENV) TOP=raycast_partition SYNTH_DIR=$(@D) RTL_FILES="$(PARTITION_RTL)" SDC_FILE=$(PARTITION_SDC) \
	$(call synthesize,$(@D)/synth.log)

$(P)/floorplan/inputs.sha256: $(P)/synth/synth.v FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/floorplan.tcl flow/scan_replace.tcl $(PARTITION_INPUTS))

$(P)/floorplan/floorplan.odb: $(P)/floorplan/inputs.sha256
	$(PARTITION_ENV) STAGE_DIR=$(@D) NETLIST=$(P)/synth/synth.v SDC_FILE=$(PARTITION_SDC) \
	$(call layout,$(PARTITION_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(P)/pdn/inputs.sha256: $(P)/floorplan/floorplan.odb FORCE
	$(call stamp,$< $(PARTITION_FLOW)/pdn.tcl $(PARTITION_INPUTS))

$(P)/pdn/pdn.odb: $(P)/pdn/inputs.sha256
	$(PARTITION_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(P)/floorplan/floorplan.odb \
	$(call layout,$(PARTITION_FLOW)/pdn.tcl,$(@D)/pdn.log)

$(P)/place/inputs.sha256: $(P)/pdn/pdn.odb FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(PARTITION_INPUTS))

$(P)/place/placed.odb: $(P)/place/inputs.sha256
	$(PARTITION_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(P)/pdn/pdn.odb SDC_FILE=$(PARTITION_SDC) \
	$(call layout,$(PARTITION_FLOW)/place.tcl,$(@D)/place.log)

$(P)/place/global.odb $(P)/place/placed.def: $(P)/place/placed.odb

# Clock tree, routing and the final views time both modes at slow and fast.
PARTITION_SCENES := $(PARTITION_FLOW)/scenes.tcl $(PARTITION_FLOW)/reports.tcl

$(P)/cts/inputs.sha256: $(P)/place/placed.odb FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/cts.tcl flow/cut_resistance.tcl $(PARTITION_SCENES) $(PARTITION_INPUTS))

$(P)/cts/cts.odb: $(P)/cts/inputs.sha256
	$(PARTITION_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(P)/place/placed.odb SDC_FILE=$(PARTITION_SDC) \
	$(call layout,$(PARTITION_FLOW)/cts.tcl,$(@D)/cts.log)

# Detailed routing takes 8 threads, the rest of the stage THREADS.
ROUTE_THREADS ?= 8

$(P)/route/inputs.sha256: $(P)/cts/cts.odb FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/route.tcl flow/cut_resistance.tcl $(PARTITION_SCENES) $(PARTITION_INPUTS))

$(P)/route/route.odb: $(P)/route/inputs.sha256
	mkdir -p $(@D)/global
	$(PARTITION_ENV) ROUTE_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(@D) STAGE_INPUT=$(P)/cts/cts.odb SDC_FILE=$(PARTITION_SDC) \
	$(call layout,$(PARTITION_FLOW)/route.tcl,$(@D)/route.log)

$(P)/final/inputs.sha256: $(P)/route/route.odb FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/final.tcl flow/cut_resistance.tcl $(PARTITION_SCENES) $(PARTITION_INPUTS))

$(P)/final/final.odb: $(P)/final/inputs.sha256
	$(PARTITION_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(P)/route/route.odb SDC_FILE=$(PARTITION_SDC) \
	$(call layout,$(PARTITION_FLOW)/final.tcl,$(@D)/final.log)

$(P)/final/final.def $(P)/final/final.v: $(P)/final/final.odb

# GDS
# KLayout streams the DEF with the kit's cell and SRAM layouts.
PARTITION_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach m,$(PARTITION_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)

$(P)/final/gds.sha256: $(P)/final/final.odb FORCE
	$(call stamp,$(P)/final/final.def $(PARTITION_FLOW)/merge_gds.py $(PARTITION_CELL_GDS) $(PARTITION_INPUTS))

$(P)/final/final.gds: $(P)/final/gds.sha256
	$(PARTITION_ENV) CELL_GDS="$(PARTITION_CELL_GDS)" $(PYTHON_EXE) $(PARTITION_FLOW)/merge_gds.py \
	    $(P)/final/final.def $(PLATFORM_DIR)/sg13g2.map $@ > $(P)/final/gds.log 2>&1

# SIGN-OFF EXTRACTION
# Sign-off's own extraction of the routed partition, at its three corners, from a run of its parasitics
# check alone. The partition's timing views are written from it, so that the top's flow, the top's
# sign-off and the hand-off all read views of the parasitics that sign-off judges.
PARTITION_SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
partition_spef = $(P)/extract/parasitics/$(patsubst $(1):%,%,$(filter $(1):%,$(PARTITION_SIGNOFF_CORNERS))).spef

$(P)/extract/inputs.sha256: $(P)/final/final.odb FORCE
	$(call stamp,$(P)/final/final.def $(P)/synth/synth.v signoff/raycast_partition.toml signoff/raycast_partition.limits.toml)

$(P)/extract/verdict.txt: $(P)/extract/inputs.sha256
	rm -f $@
	signoff run signoff/raycast_partition.toml -D level_dir=$(P) --only parasitics --out $(P)/extract/run > $(P)/extract/signoff.log 2>&1; \
	    status=$$?; tail -n 3 $(P)/extract/signoff.log; [ $$status -eq 0 ]
	grep -q '^PASS  parasitics' $(P)/extract/signoff.log
	for corner in slow typ fast; do \
	    spef=$$(echo " $(PARTITION_SIGNOFF_CORNERS) " | sed -E "s/.* $$corner:([^ ]+) .*/\1/"); \
	    test -s $(P)/extract/run/parasitics/$$spef.spef || { echo "$@: no $$spef.spef"; exit 1; }; \
	    mkdir -p $(P)/extract/parasitics && cp $(P)/extract/run/parasitics/$$spef.spef $(P)/extract/parasitics/; \
	done
	grep '^PASS  parasitics' $(P)/extract/signoff.log > $@

# The abstract is written from the routed layout, with sign-off's extraction. An earlier stage can stand
# in for it (ABSTRACT_SOURCE=place or floorplan) with estimated wires, since the top's floorplan needs
# the outline and pins first.
ABSTRACT_SOURCE ?= final
ABSTRACT_INPUT := $(P)/$(ABSTRACT_SOURCE)/$(if $(filter place,$(ABSTRACT_SOURCE)),placed,$(ABSTRACT_SOURCE)).odb
ABSTRACT_PARASITICS := $(if $(filter final,$(ABSTRACT_SOURCE)),$(P)/extract/verdict.txt)

$(P)/abstract/inputs.sha256: $(ABSTRACT_INPUT) $(ABSTRACT_PARASITICS) FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/abstract.tcl $(PARTITION_INPUTS) \
	    $(if $(ABSTRACT_PARASITICS),$(foreach c,slow typ fast,$(call partition_spef,$(c)))),$(ABSTRACT_SOURCE))

PARTITION_ABSTRACT := $(P)/abstract/raycast_partition.lef $(foreach c,slow typ fast,$(P)/abstract/raycast_partition_$(c).lib)

# One session for each corner, since a session with several corners writes the slow clock-to-output
# into every view.
$(PARTITION_ABSTRACT) &: $(P)/abstract/inputs.sha256
	for corner in slow typ fast; do \
	    spef=$$(echo " $(PARTITION_SIGNOFF_CORNERS) " | sed -E "s/.* $$corner:([^ ]+) .*/\1/"); \
	    $(PARTITION_ENV) CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) STAGE_DIR=$(@D) STAGE_INPUT=$(ABSTRACT_INPUT) SDC_FILE=$(PARTITION_SDC) \
	    $(if $(ABSTRACT_PARASITICS),SPEF_FILE=$(P)/extract/parasitics/$$spef.spef) \
	    $(call layout,$(PARTITION_FLOW)/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	done

# OUTLINE SELF-TEST
# The partition's netlist with 2,000 spare four-input AND gates (32,700 um2 more with scan) must
# fill the fixed rows past 52 % and stop the floorplan stage.
OUTLINE_BROKEN := build/own/outline_broken

own-outline-self-test: $(P)/synth/synth.v
	@mkdir -p $(OUTLINE_BROKEN)
	sed '$$d' $< > $(OUTLINE_BROKEN)/grown.v
	for index in $$(seq 1 2000); do echo "  sg13g2_and4_2 spare_$$index (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0));"; done >> $(OUTLINE_BROKEN)/grown.v
	echo endmodule >> $(OUTLINE_BROKEN)/grown.v
	if $(PARTITION_ENV) STAGE_DIR=$(OUTLINE_BROKEN) NETLIST=$(OUTLINE_BROKEN)/grown.v SDC_FILE=$(PARTITION_SDC) \
	    $(call layout,$(PARTITION_FLOW)/floorplan.tcl,$(OUTLINE_BROKEN)/floorplan.log); then \
	    echo "$@: a netlist grown by 2,000 gates fitted the fixed outline"; exit 1; fi
	grep 'would fill the fixed rows past 52 %' $(OUTLINE_BROKEN)/floorplan.log

.PHONY: own-outline-self-test

# CI CHECKS
# The checks run on the global placement with its scan chains, in both modes. Each line must be
# present and pass, and the logs must name no constraint that matched nothing.
CI_CHECKS := unconstrained_endpoints macros supplies constraints

$(P)/place/checks.sha256: $(P)/place/placed.odb FORCE
	$(call stamp,$(P)/place/global.odb $(PARTITION_SDC) $(PARTITION_FLOW)/checks.tcl $(PARTITION_INPUTS))

$(P)/place/checks.rpt: $(P)/place/checks.sha256
	@rm -f $@.new
	for mode in func shift; do \
	    $(PARTITION_ENV) MODE=$$mode STAGE_DIR=$(@D) STAGE_INPUT=$(P)/place/global.odb SDC_FILE=$(PARTITION_SDC) \
	    CHECK_REPORT=$@.$$mode $(call layout,$(PARTITION_FLOW)/checks.tcl,$(@D)/checks_$$mode.log) || exit 1; \
	    cat $@.$$mode >> $@.new; \
	    unmatched=$$(grep -h -E '$(UNMATCHED_CONSTRAINT)' $(@D)/checks_$$mode.log | sort -u | tr '\n' ' '); \
	    if [ -n "$$unmatched" ]; then echo "check $$mode constraints fail $$unmatched" >> $@.new; \
	    else echo "check $$mode constraints pass" >> $@.new; fi; \
	done
	@mv -f $@.new $@

ci-flow: $(P)/place/checks.rpt
	@cat $<
	@for mode in func shift; do for check in $(CI_CHECKS); do \
	    grep -q "^check $$mode $$check " $< || { echo "ci-flow: check $$mode $$check did not run"; exit 1; }; \
	done; done
	@! grep -q "^check [a-z]* [a-z_]* fail" $<

$(P)/place/picture.sha256: $(P)/place/placed.odb FORCE
	$(call stamp,$(P)/place/placed.def $(PARTITION_FLOW)/picture.tcl $(PARTITION_INPUTS))

# The pictures are drawn into the stage folders and copied to runs/ whenever the committed copy differs,
# so that a picture that git has replaced is restored although the stage's stamp is unchanged.
runs/raycast_partition_place.png: $(P)/place/raycast_partition_place.png FORCE
	cmp -s $< $@ || cp $< $@

$(P)/place/raycast_partition_place.png: $(P)/place/picture.sha256
	$(PARTITION_ENV) STAGE_INPUT=$(P)/place/placed.def PICTURE=$@ \
	$(call picture,$(PARTITION_FLOW)/picture.tcl,$(P)/place/picture.log)

$(P)/final/picture.sha256: $(P)/final/final.odb FORCE
	$(call stamp,$(P)/final/final.def $(PARTITION_FLOW)/picture.tcl $(PARTITION_INPUTS))

runs/raycast_partition.png: $(P)/final/raycast_partition.png FORCE
	cmp -s $< $@ || cp $< $@

$(P)/final/raycast_partition.png: $(P)/final/picture.sha256
	$(PARTITION_ENV) STAGE_INPUT=$(P)/final/final.def PICTURE=$@ \
	$(call picture,$(PARTITION_FLOW)/picture.tcl,$(P)/final/picture.log)

# The partition's clock tree alone, from the final layout.
$(P)/final/clock_picture.sha256: $(P)/final/final.odb FORCE
	$(call stamp,$(P)/final/final.def $(PARTITION_FLOW)/clock_picture.tcl $(PARTITION_INPUTS))

runs/raycast_partition_clock.png: $(P)/final/raycast_partition_clock.png FORCE
	cmp -s $< $@ || cp $< $@

$(P)/final/raycast_partition_clock.png: $(P)/final/clock_picture.sha256
	$(PARTITION_ENV) STAGE_INPUT=$(P)/final/final.def PICTURE=$@ \
	$(call picture,$(PARTITION_FLOW)/clock_picture.tcl,$(P)/final/clock_picture.log)

partition-synth: $(P)/synth/synth.v
partition-floorplan: $(P)/floorplan/floorplan.odb
partition-pdn: $(P)/pdn/pdn.odb
partition-place: $(P)/place/placed.odb
partition-cts: $(P)/cts/cts.odb
partition-route: $(P)/route/route.odb
partition-final: $(P)/final/final.odb $(P)/final/final.gds
partition-abstract: $(PARTITION_ABSTRACT)
partition-picture: runs/raycast_partition_place.png runs/raycast_partition.png runs/raycast_partition_clock.png

# SIGN-OFF
# One whole run at a time on the machine; the timing groups alone take minutes. RECORD=1 renews the
# main figures in runs/signoff.csv, after a change that moves them.
SIGNOFF_RECORD = $(if $(RECORD),--record)

partition-signoff: $(P)/final/final.gds
	signoff run signoff/raycast_partition.toml -D level_dir=$(P) --out build/signoff_p/full $(SIGNOFF_RECORD)

partition-timing: $(P)/final/final.gds
	signoff run signoff/raycast_partition.toml -D level_dir=$(P) --only slack,electrical --out build/signoff_p/timing

partition-early: $(P)/place/placed.odb
	signoff run signoff/raycast_partition.toml -D level_dir=$(P) --early $(P)/place/placed.def --out build/flow_p/early

clean-partition:
	rm -rf $(P)

.PHONY: clean-partition ci-flow partition-synth partition-floorplan partition-pdn partition-place partition-cts \
	partition-route partition-final partition-abstract partition-picture partition-early partition-signoff partition-timing

# TOP
# The top reads the partition through its abstract: the LEF and one Liberty view per corner.
T ?= build/raycast_top
# The top's description names the partition's RTL too, which synthesis of the top leaves out, so that
# the partition stays an instance of its abstract. Units that both levels instantiate stay in.
SHARED_RTL := rtl/clock_gate.v
TOP_RTL ?= $(filter-out $(filter-out $(SHARED_RTL),$(PARTITION_RTL)),$(call design_files,designs/raycast_top.json))
TOP_SDC ?= constraints/raycast_top.sdc
TOP_FLOW := flow/top
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_VIEWS := $(call sram_lefs,$(TOP_SRAMS)) $(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(call sram_libs,$(TOP_SRAMS),$(c)))
TOP_ENV := $(call macro_views,$(call sram_lefs,$(TOP_SRAMS)) $(P)/abstract/raycast_partition.lef,\
	$(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(P)/abstract/raycast_partition_slow.lib,\
	$(call sram_libs,$(TOP_SRAMS),typ_1p20V_25C) $(P)/abstract/raycast_partition_typ.lib,\
	$(call sram_libs,$(TOP_SRAMS),fast_1p32V_m55C) $(P)/abstract/raycast_partition_fast.lib)
TOP_INPUTS := $(KIT_FILES) $(TOP_VIEWS) $(PARTITION_ABSTRACT) $(TOP_FLOW)/views.tcl

$(T)/synth/inputs.sha256: $(PARTITION_ABSTRACT) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_INPUTS))

$(T)/synth/synth.v: $(T)/synth/inputs.sha256
	$(TOP_ENV) TOP=raycast_top SYNTH_DIR=$(@D) RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	$(call synthesize,$(@D)/synth.log)

$(T)/floorplan/inputs.sha256: $(T)/synth/synth.v FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/floorplan.tcl flow/scan_replace.tcl $(TOP_INPUTS))

$(T)/floorplan/floorplan.odb: $(T)/floorplan/inputs.sha256
	$(TOP_ENV) STAGE_DIR=$(@D) NETLIST=$(T)/synth/synth.v SDC_FILE=$(TOP_SDC) \
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(T)/pdn/inputs.sha256: $(T)/floorplan/floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/pdn.tcl $(TOP_INPUTS))

$(T)/pdn/pdn.odb: $(T)/pdn/inputs.sha256
	$(TOP_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(T)/floorplan/floorplan.odb \
	$(call layout,$(TOP_FLOW)/pdn.tcl,$(@D)/pdn.log)

$(T)/place/inputs.sha256: $(T)/pdn/pdn.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/regions.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(TOP_INPUTS))

$(T)/place/placed.odb: $(T)/place/inputs.sha256
	$(TOP_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(T)/pdn/pdn.odb SDC_FILE=$(TOP_SDC) \
	$(call layout,$(TOP_FLOW)/place.tcl,$(@D)/place.log)

$(T)/place/global.odb $(T)/place/placed.def: $(T)/place/placed.odb

$(T)/congestion/inputs.sha256: $(T)/place/placed.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/congestion.tcl $(TOP_INPUTS))

$(T)/congestion/congestion.rpt: $(T)/congestion/inputs.sha256
	$(TOP_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(T)/place/placed.odb SDC_FILE=$(TOP_SDC) \
	$(call layout,$(TOP_FLOW)/congestion.tcl,$(@D)/congestion.log)

$(T)/place/picture.sha256: $(T)/place/placed.odb FORCE
	$(call stamp,$(T)/place/placed.def $(TOP_FLOW)/picture.tcl $(TOP_INPUTS))

runs/raycast_top_place.png: $(T)/place/raycast_top_place.png FORCE
	cmp -s $< $@ || cp $< $@

$(T)/place/raycast_top_place.png: $(T)/place/picture.sha256
	$(TOP_ENV) STAGE_INPUT=$(T)/place/placed.def PICTURE=$@ \
	$(call picture,$(TOP_FLOW)/picture.tcl,$(T)/place/picture.log)

# Clock tree, routing and the final views time both modes at slow and fast.
TOP_SCENES := $(TOP_FLOW)/scenes.tcl $(TOP_FLOW)/reports.tcl

$(T)/cts/inputs.sha256: $(T)/place/placed.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/cts.tcl flow/scan_restitch.tcl $(TOP_SCENES) $(TOP_INPUTS))

$(T)/cts/cts.odb: $(T)/cts/inputs.sha256
	$(TOP_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(T)/place/placed.odb SDC_FILE=$(TOP_SDC) \
	$(call layout,$(TOP_FLOW)/cts.tcl,$(@D)/cts.log)

$(T)/route/inputs.sha256: $(T)/cts/cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/route.tcl flow/cut_resistance.tcl $(TOP_SCENES) $(TOP_INPUTS))

$(T)/route/route.odb: $(T)/route/inputs.sha256
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(@D) STAGE_INPUT=$(T)/cts/cts.odb SDC_FILE=$(TOP_SDC) \
	$(call layout,$(TOP_FLOW)/route.tcl,$(@D)/route.log)

# RELEASE 1.5 PATCH
# Release 1.5's top is release 1.4's routed top with the dropout flag of STATUS mapped onto its spare
# cells in metal. With TOP_ECO=1 the start is built by this same flow from release 1.4's RTL, kept in
# rtl/release_1.4, in a folder of its own, and the patch stage rewires spare cells of that start.
# TOP_ECO=0 lays the top out from its current RTL instead.
TOP_ECO ?= 1
T_BASE ?= build/raycast_top_base
TOP_BASE_RTL = $(foreach file,$(TOP_RTL),$(if $(filter rtl/control_registers.v rtl/beam_scorer.v rtl/raycast_top.v,$(file)),$(subst rtl/,rtl/release_1.4/,$(file)),$(file)))

ifeq ($(TOP_ECO),1)
TOP_FINAL_INPUT := $(T)/eco/eco.odb
TOP_PLACED_DEF := $(T_BASE)/place/placed.def

$(T_BASE)/final/final.odb: FORCE
	$(MAKE) --no-print-directory TOP_ECO=0 T=$(T_BASE) TOP_RTL="$(TOP_BASE_RTL)" $@

$(T_BASE)/final/final.def $(T_BASE)/place/placed.def: $(T_BASE)/final/final.odb

$(T)/eco/inputs.sha256: $(T_BASE)/final/final.odb $(T)/synth/synth.v FORCE
	$(call stamp,$(T_BASE)/final/final.def $(T_BASE)/final/final.v $(T)/synth/synth.v $(TOP_SDC) $(TOP_FLOW)/eco.tcl flow/cut_resistance.tcl \
	    scripts/status_select.py $(TOP_SCENES) $(TOP_INPUTS))

# The STATUS select is found in the start's read multiplexer by simulation; sign-off's equivalence
# checks prove the patch that uses it.
$(T)/eco/eco.odb: $(T)/eco/inputs.sha256
	python3 scripts/status_select.py --netlist $(T_BASE)/final/final.v > $(@D)/status_select.txt
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(@D) STAGE_INPUT=$(T_BASE)/final/final.odb NETLIST=$(T)/synth/synth.v \
	STATUS_SELECT=$$(cat $(@D)/status_select.txt) SDC_FILE=$(TOP_SDC) $(call layout,$(TOP_FLOW)/eco.tcl,$(@D)/eco.log)
else
TOP_FINAL_INPUT := $(T)/route/route.odb
TOP_PLACED_DEF := $(T)/place/placed.def
endif

$(T)/final/inputs.sha256: $(TOP_FINAL_INPUT) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/final.tcl flow/cut_resistance.tcl $(TOP_SCENES) $(TOP_INPUTS))

$(T)/final/final.odb: $(T)/final/inputs.sha256
	$(TOP_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(TOP_FINAL_INPUT) SDC_FILE=$(TOP_SDC) \
	$(call layout,$(TOP_FLOW)/final.tcl,$(@D)/final.log)

$(T)/final/final.def $(T)/final/final.v: $(T)/final/final.odb

# The top's GDS takes the kit's cells and spine memories, and the partition's own GDS.
TOP_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)
TOP_BLOCK_GDS := $(P)/final/final.gds

$(T)/final/gds.sha256: $(T)/final/final.odb $(TOP_BLOCK_GDS) FORCE
	$(call stamp,$(T)/final/final.def $(TOP_FLOW)/merge_gds.py $(TOP_CELL_GDS) $(TOP_BLOCK_GDS) $(TOP_INPUTS))

$(T)/final/final.gds: $(T)/final/gds.sha256
	$(TOP_ENV) CELL_GDS="$(TOP_CELL_GDS)" BLOCK_GDS="$(TOP_BLOCK_GDS)" $(PYTHON_EXE) $(TOP_FLOW)/merge_gds.py \
	    $(T)/final/final.def $(PLATFORM_DIR)/sg13g2.map $@ > $(T)/final/gds.log 2>&1

$(T)/final/picture.sha256: $(T)/final/final.odb FORCE
	$(call stamp,$(T)/final/final.def $(TOP_FLOW)/picture.tcl $(TOP_INPUTS))

runs/raycast_top.png: $(T)/final/raycast_top.png FORCE
	cmp -s $< $@ || cp $< $@

$(T)/final/raycast_top.png: $(T)/final/picture.sha256
	$(TOP_ENV) STAGE_INPUT=$(T)/final/final.def PICTURE=$@ \
	$(call picture,$(TOP_FLOW)/picture.tcl,$(T)/final/picture.log)

# PATCHED PATHS
# Setup and hold into each pin that release 1.5's patch wired, on the final layout.
$(T)/final/patch_paths.sha256: $(T)/final/final.odb FORCE
	$(call stamp,$< $(TOP_SDC) scripts/patch_paths.tcl flow/cut_resistance.tcl $(TOP_SCENES) $(TOP_INPUTS))

$(T)/final/patch_paths.rpt: $(T)/final/patch_paths.sha256
	$(TOP_ENV) STAGE_INPUT=$(T)/final/final.odb SDC_FILE=$(TOP_SDC) PATCH_REPORT=$@ \
	$(call layout,scripts/patch_paths.tcl,$(T)/final/patch_paths.log)

top-patch-paths: $(T)/final/patch_paths.rpt
	@cat $<

.PHONY: top-patch-paths

# HAND-OFF VIEWS
# The top's LEF and one Liberty view a corner, written from the routed layout, one session a corner.
$(T)/abstract/inputs.sha256: $(T)/final/final.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/abstract.tcl $(TOP_INPUTS))

TOP_ABSTRACT := $(T)/abstract/raycast_top.lef $(foreach c,slow typ fast,$(T)/abstract/raycast_top_$(c).lib)

$(TOP_ABSTRACT) &: $(T)/abstract/inputs.sha256
	for corner in slow typ fast; do \
	    $(TOP_ENV) CORNER=$$corner STAGE_DIR=$(@D) STAGE_INPUT=$(T)/final/final.odb SDC_FILE=$(TOP_SDC) \
	    $(call layout,$(TOP_FLOW)/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	done

top-abstract: $(TOP_ABSTRACT)
top-synth: $(T)/synth/synth.v
top-floorplan: $(T)/floorplan/floorplan.odb
top-pdn: $(T)/pdn/pdn.odb
top-place: $(T)/place/placed.odb
top-congestion: $(T)/congestion/congestion.rpt
top-cts: $(T)/cts/cts.odb
top-route: $(T)/route/route.odb
top-final: $(T)/final/final.odb $(T)/final/final.gds
top-picture: runs/raycast_top_place.png runs/raycast_top.png

# One whole sign-off at a time on the machine; the timing groups alone take minutes.
TOP_SIGNOFF_VARS = -D level_dir=$(T) -D partition_dir=$(P) -D base_dir=$(T_BASE)
top-timing: $(T)/final/final.gds
	signoff run signoff/raycast_top.toml $(TOP_SIGNOFF_VARS) --only slack,electrical,clocks --out build/signoff_t/timing

top-signoff: $(T)/final/final.gds
	signoff run signoff/raycast_top.toml $(TOP_SIGNOFF_VARS) --out build/signoff_t/full $(SIGNOFF_RECORD)

.PHONY: top-synth top-floorplan top-pdn top-place top-congestion top-cts top-route top-final top-picture \
	top-timing top-signoff top-abstract

# CI
# Every step runs and is counted as passed or failed, and a failed step doesn't stop the ones after
# it. CI places the top on the partition's abstract from placement, because routing the partition
# doesn't fit in the time of a CI run.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := build/ci
CI_ABSTRACT_SOURCE := place
CI_MAKE = $(MAKE) --no-print-directory

# $(call ci_step,NAME,COMMAND): runs one step, keeps its output in $(CI_OUT)/NAME.log and its
# verdict and time in $(CI_OUT)/steps.txt.
ci_step = start=$$(date +%s); echo "ci: step $(1)"; \
	if { $(2); } 2>&1 | tee $(CI_OUT)/$(1).log; then verdict=pass; else verdict=fail; fi; \
	echo "$(1) $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(CI_OUT)/steps.txt

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt
	@$(call ci_step,model_tests,python3 model/test_raycast_model.py)
	@$(call ci_step,model_cases,python3 model/make_cases.py --check)
	@$(call ci_step,partition_function,$(CI_MAKE) ci-partition-function)
	@$(call ci_step,top_function,$(CI_MAKE) ci-top-function)
	@$(call ci_step,bench_checkers,$(CI_MAKE) bench-checkers)
	@$(call ci_step,bench_checkers_self_test,$(CI_MAKE) own-bench-checkers-self-test)
	@$(call ci_step,dropout_self_test,$(CI_MAKE) own-dropout-self-test)
	@$(call ci_step,dropout_seen_self_test,$(CI_MAKE) own-dropout-seen-self-test)
	@$(call ci_step,mutant_proofs,$(CI_MAKE) mutant-proofs)
	@$(call ci_step,mutant_proofs_self_test,$(CI_MAKE) mutant-proofs-self-test)
	@$(call ci_step,partition_flow,$(CI_MAKE) ci-flow)
	@$(call ci_step,partition_equivalence,$(CI_MAKE) partition-equivalence)
	@$(call ci_step,partition_floorplan,$(CI_MAKE) partition-floorplan-check)
	@$(call ci_step,partition_floorplan_self_test,$(CI_MAKE) partition-floorplan-self-test)
	@$(call ci_step,partition_early,$(CI_MAKE) partition-early)
	@$(call ci_step,top_early,$(CI_MAKE) ABSTRACT_SOURCE=$(CI_ABSTRACT_SOURCE) top-early)
	@$(call ci_step,top_floorplan,$(CI_MAKE) ABSTRACT_SOURCE=$(CI_ABSTRACT_SOURCE) top-floorplan-check)
	@$(call ci_step,top_floorplan_self_test,$(CI_MAKE) ABSTRACT_SOURCE=$(CI_ABSTRACT_SOURCE) top-floorplan-self-test)
	@echo; cat $(CI_OUT)/steps.txt
	@passed=$$(grep -c ' pass ' $(CI_OUT)/steps.txt || true); failed=$$(grep -c ' fail ' $(CI_OUT)/steps.txt || true); \
	echo "$$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# FUNCTION
# The verdict must be PARTIAL or PASS; OPEN would mean that a pending row hides a failure.
ci-partition-function ci-top-function: ci-%-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/raycast_$*.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$*_function \
	    2>&1 | tee $(CI_OUT)/$*_function.txt
	@grep '^SIGNOFF ' $(CI_OUT)/$*_function.txt | tail -n 1 | grep -q -E '^SIGNOFF (PARTIAL|PASS)( |$$)'

# EQUIVALENCE
# The placed netlist has its scan chains stitched, so the proof holds scan_en low and leaves the
# scan outputs out of both designs.
PARTITION_EQ_NETLIST ?= $(P)/place/placed.v
PARTITION_EQ_LIBS := $(STDCELL_SLOW_LIB) $(call sram_libs,$(PARTITION_SRAMS),slow_1p08V_125C)
PARTITION_EQ_OPTIONS := --clock clk --reset rst_n=0 --constant scan_en=0 --remove-port scan_out

partition-equivalence: $(P)/place/placed.odb
	$(call equivalence,raycast_partition,$(PARTITION_RTL),$(PARTITION_EQ_NETLIST),$(P)/synth/stages,$(PARTITION_EQ_LIBS),build/eq/raycast_partition,$(PARTITION_EQ_OPTIONS))

# FLOORPLAN CHECKS
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py
PARTITION_CHECK_VIEWS = $(addprefix --lef ,$(TECH_LEF) $(STDCELL_LEF) $(call sram_lefs,$(PARTITION_SRAMS)))
TOP_CHECK_VIEWS = $(addprefix --lef ,$(TECH_LEF) $(STDCELL_LEF) $(call sram_lefs,$(TOP_SRAMS)) $(P)/abstract/raycast_partition.lef)

partition-floorplan-check: $(P)/place/placed.odb
	$(FLOORPLAN_CHECK) --level raycast_partition --def $(P)/place/placed.def $(PARTITION_CHECK_VIEWS) --flow $(PARTITION_FLOW)

partition-floorplan-self-test: $(P)/place/placed.odb
	$(FLOORPLAN_CHECK) --self-test --level raycast_partition --def $(P)/place/placed.def $(PARTITION_CHECK_VIEWS) --flow $(PARTITION_FLOW)

top-floorplan-check: $(T)/place/placed.odb
	$(FLOORPLAN_CHECK) --level raycast_top --def $(T)/place/placed.def $(TOP_CHECK_VIEWS) --flow $(TOP_FLOW)

top-floorplan-self-test: $(T)/place/placed.odb
	$(FLOORPLAN_CHECK) --self-test --level raycast_top --def $(T)/place/placed.def $(TOP_CHECK_VIEWS) --flow $(TOP_FLOW)

# EARLY SIGN-OFF
top-early: $(T)/place/placed.odb
	signoff run signoff/raycast_top.toml $(TOP_SIGNOFF_VARS) --early $(T)/place/placed.def --out $(CI_OUT)/top_early

.PHONY: ci ci-partition-function ci-top-function partition-equivalence partition-floorplan-check \
	partition-floorplan-self-test top-floorplan-check top-floorplan-self-test top-early

# OWN CHECKS
# Checks of what sign-off does not measure. They read the layouts that exist and never rebuild one,
# and each fails when a file that it needs is missing.
OWN := build/own
OWN_THREADS ?= 3
OWN_SRAMS := $(PARTITION_SRAMS) $(TOP_SRAMS)
SEED ?= 1
own-% partition-scan-sim top-scan-sim four-state-sim flat-timing clock-latency partition-clock-latency hold-share \
	region-utilization targets: THREADS = $(OWN_THREADS)

# $(call own_need,FILES): fails, naming the first file that is missing.
own_need = @for file in $(1); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done

# SCAN SHIFT
# The placed netlist until the routed one exists. Cells are modelled from their Liberty function, which
# leaves out the clock gate, so that one has a model of its own. SRAMs are empty boxes, since no chain
# passes them.
PARTITION_SCAN_NETLIST ?= $(firstword $(wildcard $(P)/final/final.v) $(P)/place/placed.v)
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(T)/final/final.v) $(T)/place/placed.v)
OWN_MODEL_LIBS := $(call sram_libs,$(OWN_SRAMS),typ_1p20V_25C)

$(OWN)/models/cells.v: $(STDCELL_TYP_LIB) $(OWN_MODEL_LIBS)
	mkdir -p $(@D)
	yosys -q -l $(@D)/models.log -p "read_liberty -ignore_miss_func $(STDCELL_TYP_LIB); write_verilog -noattr $(@D)/cells.new.v; \
	    design -reset; read_liberty -lib $(OWN_MODEL_LIBS); write_verilog -noattr -blackboxes $(@D)/macros.v"
	mv $(@D)/cells.new.v $@

# $(call scan_shift,LEVEL,DEFINES,NETLISTS,FOLDER): traces the chains, then shifts a pattern through each.
define scan_shift
	$(call own_need,$(3))
	@mkdir -p $(4)
	python3 scripts/scan_chains.py --top raycast_$(1) $(addprefix --netlist ,$(3)) --plusargs $(4)/lengths.txt
	$(call verilate,scan_shift_tb,$(2) tests/scan_shift_tb.sv tests/models/sg13g2_slgcp_1.v $(OWN)/models/cells.v \
	    $(OWN)/models/macros.v $(3),$(4)/obj,$(4)/build.log)
	$(4)/obj/simulation $$(cat $(4)/lengths.txt) $(call verilated_run,$(SEED)) > $(4)/shift.log 2>&1; \
	    status=$$?; grep -E '^(chain|scan shift)' $(4)/shift.log; exit $$status
	@grep -q '^scan shift: [0-9]* passed, 0 failed$$' $(4)/shift.log
endef

PARTITION_SCAN_DIR ?= $(OWN)/scan_partition

partition-scan-sim: $(OWN)/models/cells.v
	$(call scan_shift,partition,,$(PARTITION_SCAN_NETLIST),$(PARTITION_SCAN_DIR))

top-scan-sim: $(OWN)/models/cells.v
	$(call scan_shift,top,+define+LEVEL_TOP,$(TOP_SCAN_NETLIST) $(PARTITION_SCAN_NETLIST),$(OWN)/scan_top)

# Broken copies of the partition netlist: a flop whose scan enable is tied low must fail the shift, a
# flop whose scan input is tied low must fail the trace, and a spare flop on scan_en is loose.
own-scan-self-test: $(OWN)/models/cells.v
	$(call own_need,$(PARTITION_SCAN_NETLIST))
	@mkdir -p $(OWN)/scan_broken
	for how in enable data spare; do \
	    python3 scripts/scan_chains.py --top raycast_partition --netlist $(PARTITION_SCAN_NETLIST) --break $$how \
	        --output $(OWN)/scan_broken/$$how.v || exit 1; \
	    if $(MAKE) --no-print-directory partition-scan-sim PARTITION_SCAN_NETLIST=$(OWN)/scan_broken/$$how.v \
	        PARTITION_SCAN_DIR=$(OWN)/scan_broken/$$how > $(OWN)/scan_broken/$$how.log 2>&1; then echo "$@: the netlist with a broken scan $$how passed"; exit 1; fi; \
	    grep -E '^(chain [0-9]|loose) fail' $(OWN)/scan_broken/$$how.log || { echo "$@: no chain failed with a broken scan $$how"; exit 1; }; \
	done

# FOUR-STATE RESET
# The top's RTL with the kit's SRAM and clock gate models, from X through both resets.
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_RTL ?= $(call design_files,designs/raycast_top.json)
FOUR_STATE_MODELS := $(foreach m,$(OWN_SRAMS),$(SRAM_MODEL_DIR)/$(m).v) $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(CELL_MODEL_DIR)/sg13g2_udp.v
FOUR_STATE_DIR ?= $(OWN)/four_state

four-state-sim:
	$(call own_need,$(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) $(CELL_MODEL_DIR)/sg13g2_stdcell.v tests/four_state_tb.sv)
	@mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) tests/four_state_tb.sv "-v $(CELL_MODEL_DIR)/sg13g2_stdcell.v" \
	    > $(FOUR_STATE_DIR)/files.f
	$(call simulate,four_state_tb,$(FOUR_STATE_DIR)/files.f,$(SEED),$(FOUR_STATE_DIR)/sim.log); \
	    status=$$?; grep -E ' (pass|fail):|^four-state' $(FOUR_STATE_DIR)/sim.log; exit $$status
	@grep -q '^four-state: [0-9]* passed, 0 failed$$' $(FOUR_STATE_DIR)/sim.log

# A copy of the result queue whose valid output is left out of its reset must fail.
own-four-state-self-test:
	@mkdir -p $(OWN)/four_state_broken
	sed "/^ *result_valid <= 1'b0;/d" rtl/result_queue.v > $(OWN)/four_state_broken/result_queue.v
	@! cmp -s rtl/result_queue.v $(OWN)/four_state_broken/result_queue.v || { echo "$@: no reset of result_valid to remove"; exit 1; }
	if $(MAKE) --no-print-directory four-state-sim FOUR_STATE_DIR=$(OWN)/four_state_broken/run \
	    FOUR_STATE_RTL="$(subst rtl/result_queue.v,$(OWN)/four_state_broken/result_queue.v,$(FOUR_STATE_RTL))" \
	    > $(OWN)/four_state_broken/make.log 2>&1; then echo "$@: the broken reset passed"; exit 1; fi
	grep 'result_valid fail' $(OWN)/four_state_broken/make.log

# FLAT TIMING AND CLOCK LATENCY
# Both levels from their routed netlists, each with its extracted parasitics at slow and fast: sign-off's
# extraction of the same layout where there is one, else the flow's own.
own_timing_env = LEVEL=$(1) SDC_FILE=$(2) REPORT_DIR=$(3) \
	MACRO_SLOW_LIBS="$(call sram_libs,$(OWN_SRAMS),slow_1p08V_125C)" MACRO_FAST_LIBS="$(call sram_libs,$(OWN_SRAMS),fast_1p32V_m55C)" \
	MACRO_TYP_LIBS="$(call sram_libs,$(OWN_SRAMS),typ_1p20V_25C)"

# $(call own_parasitics,LEVEL_FOLDER,PREFIX): exports PREFIX_NETLIST, PREFIX_SPEF_SLOW and _FAST, or fails.
# A netlist is taken from the same run as its parasitics, so that the net names agree.
own_parasitics = slow=$$(python3 scripts/level_parasitics.py --def $(1)/final/final.def --corner slow) && \
	fast=$$(python3 scripts/level_parasitics.py --def $(1)/final/final.def --corner fast) && set -- $$slow $$fast && \
	{ [ "$$1" = "$$3" ] || { echo "$@: the slow and fast parasitics of $(1) come from different runs"; false; }; } && \
	export $(2)_NETLIST=$$1 $(2)_SPEF_SLOW=$$2 $(2)_SPEF_FAST=$$4

# $(call own_parasitics_typ,LEVEL_FOLDER,PREFIX): exports PREFIX_SPEF_TYP after own_parasitics, or fails.
own_parasitics_typ = typ=$$(python3 scripts/level_parasitics.py --def $(1)/final/final.def --corner typ) && set -- $$typ && \
	{ [ "$$1" = "$$$(2)_NETLIST" ] || { echo "$@: the typical parasitics of $(1) come from another run"; false; }; } && \
	export $(2)_SPEF_TYP=$$2

# $(call own_timing,LEVEL,SDC,SCRIPT,FOLDER,REPORT,EXTRA): runs one timing script on the routed levels.
define own_timing
	@mkdir -p $(4)
	$(call own_parasitics,$(P),PARTITION) && $(if $(filter top,$(1)),$(call own_parasitics,$(T),TOP) &&) \
	    $(6) $(call own_timing_env,raycast_$(1),$(2),$(4)) $(call layout,$(3),$(4)/run.log); \
	    status=$$?; cat $(4)/$(5) || { tail -n 5 $(4)/run.log; exit 1; }; exit $$status
endef

FLAT_TIMING_DIR ?= $(OWN)/flat_timing
FLAT_SDC ?= $(TOP_SDC)

flat-timing:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(T)/final/final.v $(T)/final/final.def)
	$(call own_timing,top,$(FLAT_SDC),scripts/flat_timing.tcl,$(FLAT_TIMING_DIR),flat_timing.rpt,)
	@grep -q '^flat timing: [0-9]* passed, 0 failed$$' $(FLAT_TIMING_DIR)/flat_timing.rpt

# A core clock of half the period must fail setup.
own-flat-timing-self-test:
	@mkdir -p $(OWN)/flat_broken
	sed 's/func 8.47 shift 40.0/func 4.2 shift 40.0/' $(TOP_SDC) > $(OWN)/flat_broken/fast_clock.sdc
	@! cmp -s $(TOP_SDC) $(OWN)/flat_broken/fast_clock.sdc || { echo "$@: no functional period to shorten"; exit 1; }
	if $(MAKE) --no-print-directory flat-timing FLAT_SDC=$(OWN)/flat_broken/fast_clock.sdc FLAT_TIMING_DIR=$(OWN)/flat_broken/run \
	    > $(OWN)/flat_broken/make.log 2>&1; then echo "$@: a 4.2 ns clock passed"; exit 1; fi
	grep '^check setup func_slow fail' $(OWN)/flat_broken/run/flat_timing.rpt

# The commit and the routed layouts that a generated run record names. The records in runs/ that a run
# rewrites do not count as local changes.
OWN_SOURCES = \`\`$(P)/final/final.def\`\` (SHA-256 $$(sha256sum $(P)/final/final.def | cut -c1-12)) and \
	\`\`$(T)/final/final.def\`\` (SHA-256 $$(sha256sum $(T)/final/final.def | cut -c1-12)), in a checkout of \
	commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- . ':(exclude)runs' 2>/dev/null || echo ' with local changes')

CLOCK_LATENCY_DIR ?= $(OWN)/clock_latency
LIMIT_SCALE ?= 1.0

clock-latency:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(T)/final/final.v $(T)/final/final.def)
	$(call own_timing,top,$(TOP_SDC),scripts/clock_latency.tcl,$(CLOCK_LATENCY_DIR),clock_latency.rpt,\
	    LIMIT_SCALE=$(LIMIT_SCALE) LAYOUT_SOURCES="$(OWN_SOURCES)" LATENCY_RECORD=$(if $(filter 1.0,$(LIMIT_SCALE)),runs/clock_latency.rst))
	@grep -q '^clock latency: [0-9]* passed, 0 failed$$' $(CLOCK_LATENCY_DIR)/clock_latency.rpt

partition-clock-latency:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def)
	$(call own_timing,partition,$(PARTITION_SDC),scripts/clock_latency.tcl,$(OWN)/partition_clock_latency,clock_latency.rpt,\
	    LIMIT_SCALE=$(LIMIT_SCALE))
	@grep -q '^clock latency: [0-9]* passed, 0 failed$$' $(OWN)/partition_clock_latency/clock_latency.rpt

# CLOCK ROUTE PROBE
# The partition's clock arrivals at the clock tree stage and on the final layout with the flow's
# extraction, the same with the technology LEF's cut resistances, and sign-off's extraction, with the
# clock nets' routed lengths: run record "Clock routes of the partition: probe".
CLOCK_PROBE_DIR := $(OWN)/clock_probe
CLOCK_PROBE_RECORD ?= runs/clock_routes_probe.rst
CLOCK_PROBE_TITLE ?= Clock routes of the partition: probe
clock_probe_run = $(PARTITION_ENV) STAGE_INPUT=$(2) SDC_FILE=$(PARTITION_SDC) PROBE_PARASITICS=$(1) \
	PROBE_OUT=$(CLOCK_PROBE_DIR)/$(1).txt $(3) $(call layout,flow/probes/clock_routes.tcl,$(CLOCK_PROBE_DIR)/$(1).log)

clock-route-probe:
	$(call own_need,$(P)/cts/cts.odb $(P)/final/final.odb $(P)/final/final.def $(P)/extract/verdict.txt \
	    $(call partition_spef,slow) $(call partition_spef,typ) $(call partition_spef,fast))
	rm -rf $(CLOCK_PROBE_DIR) && mkdir -p $(CLOCK_PROBE_DIR)
	$(call clock_probe_run,estimate,$(P)/cts/cts.odb)
	$(call clock_probe_run,flow,$(P)/final/final.odb)
	$(call clock_probe_run,lef_cuts,$(P)/final/final.odb,PROBE_NETS=1)
	$(call clock_probe_run,spef,$(P)/final/final.odb,PROBE_SPEF_SLOW=$(call partition_spef,slow) PROBE_SPEF_FAST=$(call partition_spef,fast))
	python3 scripts/clock_probe.py $(foreach k,estimate flow lef_cuts spef,--$(k) $(CLOCK_PROBE_DIR)/$(k).txt) \
	    --flow-spef $(CLOCK_PROBE_DIR)/flow.txt.spef --lef-cuts-spef $(CLOCK_PROBE_DIR)/lef_cuts.txt.spef \
	    --signoff-spef $(call partition_spef,typ) --def $(P)/final/final.def --level-dir $(P) --title "$(CLOCK_PROBE_TITLE)" \
	    --commit $$(git rev-parse --short HEAD) --out $(CLOCK_PROBE_RECORD)

.PHONY: clock-route-probe

# Limits at a fifth must fail. Release 1.3's partition tree, at about 1.4 ns, passes limits at a third.
own-clock-latency-self-test:
	if $(MAKE) --no-print-directory partition-clock-latency LIMIT_SCALE=0.2 > $(OWN)/clock_latency_scaled.log 2>&1; then \
	    echo "$@: latency passed limits at a fifth"; exit 1; fi
	grep 'insertion fail' $(OWN)/clock_latency_scaled.log

# PARTITION BUDGETS
# Each port group of each partition instance, timed flat, against the partition's own constraints.
PARTITION_BUDGETS_DIR ?= $(OWN)/partition_budgets
BUDGET_SDC ?= $(PARTITION_SDC)
partition-budgets: THREADS = $(OWN_THREADS)

partition-budgets:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def $(T)/final/final.v $(T)/final/final.def $(BUDGET_SDC))
	$(call own_timing,top,$(TOP_SDC),scripts/partition_budgets.tcl,$(PARTITION_BUDGETS_DIR),partition_budgets.rpt,\
	    BUDGET_SDC=$(BUDGET_SDC) LAYOUT_SOURCES="$(OWN_SOURCES)" \
	    BUDGET_RECORD=$(if $(filter $(PARTITION_SDC),$(BUDGET_SDC)),runs/partition_budgets.rst))
	@grep -q '^partition budgets: [0-9]* passed, 0 failed$$' $(PARTITION_BUDGETS_DIR)/partition_budgets.rpt

# Max budgets of an eighth of the period must fail on the dispatch port, which meets them at half.
own-partition-budgets-self-test:
	@mkdir -p $(OWN)/budgets_broken
	sed 's|set port_max_delay \[expr {$$clock_period / 2}\]|set port_max_delay [expr {$$clock_period / 8}]|' $(PARTITION_SDC) \
	    > $(OWN)/budgets_broken/eighth.sdc
	@! cmp -s $(PARTITION_SDC) $(OWN)/budgets_broken/eighth.sdc || { echo "$@: no port budget to scale"; exit 1; }
	if $(MAKE) --no-print-directory partition-budgets BUDGET_SDC=$(OWN)/budgets_broken/eighth.sdc \
	    PARTITION_BUDGETS_DIR=$(OWN)/budgets_broken/run > $(OWN)/budgets_broken/make.log 2>&1; then \
	    echo "$@: budgets of an eighth of the period passed"; exit 1; fi
	grep '^check u_partition_nw dispatch func fail' $(OWN)/budgets_broken/run/partition_budgets.rpt

.PHONY: partition-budgets own-partition-budgets-self-test

# HOLD BUFFERS
HOLD_SHARE = python3 scripts/hold_share.py

hold-share:
	@mkdir -p $(OWN)/hold_share
	$(HOLD_SHARE) --level raycast_partition --def $(P)/final/final.def $(PARTITION_CHECK_VIEWS) | tee $(OWN)/hold_share/raycast_partition.txt
	$(HOLD_SHARE) --level raycast_top --def $(T)/final/final.def $(TOP_CHECK_VIEWS) | tee $(OWN)/hold_share/raycast_top.txt

own-hold-share-self-test:
	if $(HOLD_SHARE) --level raycast_partition --def $(P)/final/final.def $(PARTITION_CHECK_VIEWS) --limit 1; then \
	    echo "$@: the share passed a limit of 1 %"; exit 1; fi

# BENCH CHECKERS
# Checkers of rules that hold inside the design: one job dispatched whenever one waits and a partition
# is ready, lane clocks gated off in an idle partition, and a likelihood-table write landing on the clock
# edge after its transfer. They watch the kit clock-gate cells through a probe bound to every instance,
# which sign-off's own bench may not do, so they run here, on the RTL with the levels' testbenches.
CHECKER_FILES := tb/clock_gate_probe.sv
CHECKER_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT
sram_models = $(foreach m,$(1),$(firstword $(wildcard $(PLATFORM_DIR)/verilog/$(m).v) $(SRAM_MODEL_DIR)/$(m).v))
CHECKER_MODELS := $(call sram_models,$(OWN_SRAMS)) $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/models/sg13g2_slgcp_1.v
CHECKER_DIR ?= $(OWN)/bench_checkers
PARTITION_CHECKER_RTL ?= $(PARTITION_RTL)
TOP_CHECKER_RTL ?= $(filter-out tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/raycast_top.json"))["bench"]["files"]))'))
PARTITION_CHECKER_RUNS := test=cases test=reset
TOP_CHECKER_RUNS := test=workload test=reset_random,seed=1

# $(call bench_checkers,LEVEL,RTL,CHECKERS,RUNS): builds the level's bench with the checkers, and runs each
# run (plusargs joined by commas). A run passes on a line BENCH PASS with no error and exit status 0.
define bench_checkers
	$(call own_need,$(2) $(CHECKER_MODELS) $(CHECKER_FILES) $(3) tb/raycast_$(1)_tb.sv)
	@mkdir -p $(CHECKER_DIR)/$(1)
	$(call verilate,raycast_$(1)_tb,$(CHECKER_OPTIONS) $(CHECKER_MODELS) $(2) $(CHECKER_FILES) $(3) tb/raycast_$(1)_tb.sv,\
	    $(CHECKER_DIR)/$(1)/obj,$(CHECKER_DIR)/$(1)/build.log) || { tail -n 20 $(CHECKER_DIR)/$(1)/build.log; exit 1; }
	@failed=0; for run in $(4); do \
	    $(CHECKER_DIR)/$(1)/obj/simulation $$(echo +$$run | sed 's/,/ +/g') +period_ns=8.47 +checker_summary \
	        > $(CHECKER_DIR)/$(1)/$$run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(CHECKER_DIR)/$(1)/$$run.log && \
	        ! grep -q -E 'BENCH FAIL|%Error' $(CHECKER_DIR)/$(1)/$$run.log; then verdict=pass; else verdict=fail; failed=1; fi; \
	    echo "checkers $(1) $$run $$verdict"; grep -h -E 'dispatch rule|lane clock|lanes [01]+ are|table write|group [0-9]+ was written' $(CHECKER_DIR)/$(1)/$$run.log | head -n 5; \
	done; exit $$failed
endef

bench-checkers:
	$(call bench_checkers,partition,$(PARTITION_CHECKER_RTL),tb/lane_gate_checker.sv,$(PARTITION_CHECKER_RUNS))
	$(call bench_checkers,top,$(TOP_CHECKER_RTL),tb/dispatch_rule_checker.sv tb/table_write_checker.sv,$(TOP_CHECKER_RUNS))

# Copies of the RTL with one fault each must fail: the dispatcher skips the second step of its search,
# every lane's clock gate is always open, and the likelihood-table groups are clocked on the falling edge.
CHECKER_BROKEN := $(OWN)/bench_checkers_broken

own-bench-checkers-self-test:
	@mkdir -p $(CHECKER_BROKEN)
	sed 's/if (!found & dispatch_ready\[candidate\]) begin/if (!found \& dispatch_ready[candidate] \& (step != 2)) begin/' \
	    rtl/beam_dispatcher.v > $(CHECKER_BROKEN)/beam_dispatcher.v
	sed 's/\.enable    (lane_live | inject),/.enable    (1'"'"'b1),/' rtl/trace_lane.v > $(CHECKER_BROKEN)/trace_lane.v
	sed '/u_table_gate (/,/);/ s/\.clk       (clk),/.clk       (~clk),/' rtl/beam_scorer.v > $(CHECKER_BROKEN)/beam_scorer.v
	@for unit in beam_dispatcher trace_lane beam_scorer; do \
	    ! cmp -s rtl/$$unit.v $(CHECKER_BROKEN)/$$unit.v || { echo "$@: nothing to break in rtl/$$unit.v"; exit 1; }; done
	if $(MAKE) --no-print-directory bench-checkers CHECKER_DIR=$(CHECKER_BROKEN)/lane \
	    PARTITION_CHECKER_RTL="$(subst rtl/trace_lane.v,$(CHECKER_BROKEN)/trace_lane.v,$(PARTITION_RTL))" \
	    TOP_CHECKER_RUNS= > $(CHECKER_BROKEN)/lane.log 2>&1; then echo "$@: lanes clocked when idle passed"; exit 1; fi
	grep 'clocked with no job' $(CHECKER_BROKEN)/lane.log | head -n 1
	if $(MAKE) --no-print-directory bench-checkers CHECKER_DIR=$(CHECKER_BROKEN)/dispatch PARTITION_CHECKER_RUNS= \
	    TOP_CHECKER_RTL="$(subst rtl/beam_dispatcher.v,$(CHECKER_BROKEN)/beam_dispatcher.v,$(TOP_CHECKER_RTL))" \
	    > $(CHECKER_BROKEN)/dispatch.log 2>&1; then echo "$@: a dispatcher that skips a ready partition passed"; exit 1; fi
	grep 'none was dispatched' $(CHECKER_BROKEN)/dispatch.log | head -n 1
	if $(MAKE) --no-print-directory bench-checkers CHECKER_DIR=$(CHECKER_BROKEN)/table PARTITION_CHECKER_RUNS= \
	    TOP_CHECKER_RTL="$(subst rtl/beam_scorer.v,$(CHECKER_BROKEN)/beam_scorer.v,$(TOP_CHECKER_RTL))" \
	    > $(CHECKER_BROKEN)/table.log 2>&1; then echo "$@: table writes half a cycle early passed"; exit 1; fi
	grep 'was written at' $(CHECKER_BROKEN)/table.log | head -n 1

.PHONY: bench-checkers own-bench-checkers-self-test

# DROPOUT SELF-TEST
# Wrong scorers must fail the top bench's dropout run, and the unbroken RTL must pass it. Release 1.1's
# scorer is taken as it is, and the other faults are edits of the current scorer.
DROPOUT_BROKEN := $(OWN)/dropout_broken
DROPOUT_FAULTS ?= release_1.1 early_flag skipped_write full_scale no_forwarding
DROPOUT_RUN := +test=dropout +period_ns=8.47
# A run takes about 6 s; the limit is in seconds.
DROPOUT_TIME_LIMIT := 600

# $(call dropout_run,FOLDER,SCORER): builds the top bench in FOLDER with SCORER for rtl/beam_scorer.v and
# runs the dropout run, leaving its exit status, first error line and count of failures in status, error
# and failures. The bench counts every failure of a run and prints the count before BENCH FAIL.
dropout_run = rm -f $(1)/run.log; \
	$(call verilate,raycast_top_tb,$(CHECKER_OPTIONS) $(CHECKER_MODELS) $(subst rtl/beam_scorer.v,$(2),$(TOP_CHECKER_RTL)) \
	    tb/raycast_top_tb.sv,$(1)/obj,$(1)/build.log) || { tail -n 20 $(1)/build.log; echo "$@: no bench built with $(2)"; exit 1; }; \
	timeout $(DROPOUT_TIME_LIMIT) $(1)/obj/simulation $(DROPOUT_RUN) $(call verilated_run,$(SEED)) > $(1)/run.log 2>&1; \
	status=$$?; error=$$(grep -m 1 -E '^ERROR |BENCH FAIL|%Error' $(1)/run.log); \
	failures=$$(sed -n 's/^failures \([0-9]*\)$$/\1/p' $(1)/run.log | tail -n 1)

own-dropout-self-test:
	$(call own_need,$(TOP_CHECKER_RTL) $(CHECKER_MODELS) tb/raycast_top_tb.sv rtl/release_1.1/beam_scorer.v)
	@for fault in $(DROPOUT_FAULTS); do \
	    scorer=$(DROPOUT_BROKEN)/$$fault/beam_scorer.v; mkdir -p $(DROPOUT_BROKEN)/$$fault; \
	    source=rtl/beam_scorer.v; [ $$fault != release_1.1 ] || source=rtl/release_1.1/beam_scorer.v; \
	    python3 scripts/scorer_faults.py --fault $$fault $$source $$scorer || exit 1; \
	    ! cmp -s rtl/beam_scorer.v $$scorer || { echo "$@: fault $$fault leaves the scorer unchanged"; exit 1; }; \
	done
	@mkdir -p $(DROPOUT_BROKEN)/unbroken
	@$(call dropout_run,$(DROPOUT_BROKEN)/unbroken,rtl/beam_scorer.v); \
	    if [ $$status -ne 0 ] || [ -n "$$error" ] || ! grep -q '^BENCH PASS$$' $(DROPOUT_BROKEN)/unbroken/run.log; then \
	        echo "$@: the unbroken scorer failed the dropout run, exit status $$status $$error"; exit 1; fi; \
	    echo "dropout unbroken: BENCH PASS"
	@missed=; for fault in $(DROPOUT_FAULTS); do \
	    $(call dropout_run,$(DROPOUT_BROKEN)/$$fault,$(DROPOUT_BROKEN)/$$fault/beam_scorer.v); \
	    if [ -n "$$error" ] && [ -n "$$failures" ]; then echo "dropout fault $$fault: caught, $$failures failures ($$error)"; \
	    elif [ -n "$$error" ]; then echo "dropout fault $$fault: failed with no count of failures, exit status $$status ($$error)"; \
	        missed="$$missed $$fault"; \
	    elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(DROPOUT_BROKEN)/$$fault/run.log; then \
	        echo "dropout fault $$fault: missed"; missed="$$missed $$fault"; \
	    else echo "dropout fault $$fault: no verdict, exit status $$status"; missed="$$missed $$fault"; fi; \
	done; \
	[ -z "$$missed" ] || { echo "$@: not caught:$$missed"; exit 1; }

.PHONY: own-dropout-self-test

# REGION UTILIZATION
# The floorplan check reads the routed layouts here, and only its utilization line is held to account.
region-utilization:
	@mkdir -p $(OWN)/utilization
	$(FLOORPLAN_CHECK) --level raycast_partition --def $(P)/final/final.def $(PARTITION_CHECK_VIEWS) --flow $(PARTITION_FLOW) \
	    > $(OWN)/utilization/raycast_partition.txt; \
	    $(FLOORPLAN_CHECK) --level raycast_top --def $(T)/final/final.def $(TOP_CHECK_VIEWS) --flow $(TOP_FLOW) \
	    > $(OWN)/utilization/raycast_top.txt; true
	@grep -H '^check utilization' $(OWN)/utilization/*.txt
	@for level in raycast_partition raycast_top; do \
	    grep -q '^check utilization pass' $(OWN)/utilization/$$level.txt || { echo "$@: $$level utilization failed or did not run"; exit 1; }; \
	done

# CELL COUNTS
# The record names the commit whose build it counts, marked when the tree differs from it outside runs/.
RUN ?= the layouts built at commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':(exclude)runs' || echo ' with uncommitted changes')
cell-counts:
	python3 scripts/cell_counts.py --partition-synth $(P)/synth/synth.v --partition-placed $(P)/place/placed.def \
	    --partition-final $(P)/final/final.def --top-synth $(T)/synth/synth.v --top-placed $(TOP_PLACED_DEF) \
	    --top-final $(T)/final/final.def --run "$(RUN)" --output runs/cell_counts.rst

.PHONY: cell-counts

# SPARE CELLS
# The map of each level's spare cells, and the largest distance from any standard cell to the nearest
# group with gates (about 150 um) and to the nearest spare flop (about 250 um), on the final layouts.
SPARE_GATE_LIMIT := 150
SPARE_FLOP_LIMIT := 250
spare_map = python3 scripts/spare_map.py --level raycast_$(1) --def $(2) --lef $(STDCELL_LEF) --run "$(RUN)" \
	--output $(3) --gate-limit $(SPARE_GATE_LIMIT) --flop-limit $(SPARE_FLOP_LIMIT)

spare-maps:
	@status=0; $(call spare_map,partition,$(P)/final/final.def,runs/spare_map_raycast_partition.csv) || status=1; \
	$(call spare_map,top,$(T)/final/final.def,runs/spare_map_raycast_top.csv) || status=1; exit $$status

# The partition's layout with its first ten groups taken out of the spares must fail on distance.
own-spare-map-self-test:
	$(call own_need,$(P)/final/final.def)
	@mkdir -p $(OWN)/spare_map_broken
	sed -E 's/spare_0([0-9])_/extra_0\1_/g' $(P)/final/final.def > $(OWN)/spare_map_broken/final.def
	@if $(call spare_map,partition,$(OWN)/spare_map_broken/final.def,$(OWN)/spare_map_broken/map.csv) \
	    > $(OWN)/spare_map_broken/map.log 2>&1; then echo "$@: a layout with ten groups fewer passed"; exit 1; fi
	grep 'spare map fail' $(OWN)/spare_map_broken/map.log

.PHONY: spare-maps own-spare-map-self-test

# TARGETS
# Each check runs even when another fails, and the table says which figure is missing.
targets:
	-$(MAKE) --no-print-directory flat-timing
	-$(MAKE) --no-print-directory clock-latency
	-$(MAKE) --no-print-directory hold-share
	-$(MAKE) --no-print-directory partition-budgets
	-$(MAKE) --no-print-directory current-density
	-$(MAKE) --no-print-directory cell-counts
	python3 scripts/targets.py --flat-timing $(FLAT_TIMING_DIR)/flat_timing.rpt --clock-latency $(CLOCK_LATENCY_DIR)/clock_latency.rpt \
	    --hold-share $(OWN)/hold_share/raycast_partition.txt --hold-share $(OWN)/hold_share/raycast_top.txt \
	    --partition-budgets $(PARTITION_BUDGETS_DIR)/partition_budgets.rpt --current-density $(CURRENT_DENSITY_DIR)/current_density.rpt \
	    --cell-counts runs/cell_counts.rst --signoff-report $(PARTITION_SIGNOFF_RUN)/report.json --signoff-report $(TOP_SIGNOFF_RUN)/report.json \
	    --bench-logs 'build/signoff_*/*/bench/run.test=workload*.log' --output runs/targets.rst

own-self-test: own-dropout-seen-self-test own-scan-self-test own-four-state-self-test own-flat-timing-self-test own-clock-latency-self-test own-hold-share-self-test \
	own-outline-self-test own-bench-checkers-self-test own-dropout-self-test own-partition-budgets-self-test own-current-density-self-test \
	own-power-breakdown-self-test own-hold-budgets-self-test own-spare-map-self-test mutant-proofs-self-test

.PHONY: partition-scan-sim top-scan-sim four-state-sim flat-timing clock-latency partition-clock-latency hold-share \
	region-utilization targets own-self-test own-scan-self-test own-four-state-self-test own-flat-timing-self-test \
	own-clock-latency-self-test own-hold-share-self-test

# WHOLE SIGN-OFF
# Rebuilds both levels to GDS, runs the whole sign-off of the partition and then of the top (one at a
# time, since each takes most of the machine), and then the project's own checks. Every step runs;
# the target fails at the end if any step failed.
SIGNOFF_OUT := build/signoff_all
SIGNOFF_STEPS := partition_signoff top_signoff partition_scan_sim top_scan_sim four_state_sim \
	bench_checkers flat_timing clock_latency hold_share partition_budgets current_density region_utilization targets cell_counts \
	spare_maps $(if $(filter 1,$(TOP_ECO)),patch_paths)

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/steps.txt
	$(CI_MAKE) partition-final partition-abstract runs/raycast_partition.png runs/raycast_partition_clock.png
	@$(call signoff_step,partition_signoff,$(CI_MAKE) partition-signoff)
	$(CI_MAKE) top-final runs/raycast_top.png
	@$(call signoff_step,top_signoff,$(CI_MAKE) top-signoff)
	@$(call signoff_step,partition_scan_sim,$(CI_MAKE) partition-scan-sim)
	@$(call signoff_step,top_scan_sim,$(CI_MAKE) top-scan-sim)
	$(if $(filter 1,$(TOP_ECO)),@$(call signoff_step,patch_paths,$(CI_MAKE) top-patch-paths))
	@$(call signoff_step,four_state_sim,$(CI_MAKE) four-state-sim)
	@$(call signoff_step,bench_checkers,$(CI_MAKE) bench-checkers)
	@$(call signoff_step,flat_timing,$(CI_MAKE) flat-timing)
	@$(call signoff_step,clock_latency,$(CI_MAKE) clock-latency)
	@$(call signoff_step,hold_share,$(CI_MAKE) hold-share)
	@$(call signoff_step,partition_budgets,$(CI_MAKE) partition-budgets)
	@$(call signoff_step,current_density,$(CI_MAKE) current-density)
	@$(call signoff_step,hold_budgets,$(CI_MAKE) hold-budgets)
	@$(call signoff_step,power_breakdown,$(CI_MAKE) power-breakdown)
	@$(call signoff_step,region_utilization,$(CI_MAKE) region-utilization)
	@$(call signoff_step,targets,$(CI_MAKE) targets)
	@$(call signoff_step,cell_counts,$(CI_MAKE) cell-counts)
	@$(call signoff_step,spare_maps,$(CI_MAKE) spare-maps)
	@echo; cat $(SIGNOFF_OUT)/steps.txt
	@passed=$$(grep -c ' pass ' $(SIGNOFF_OUT)/steps.txt || true); failed=$$(grep -c ' fail ' $(SIGNOFF_OUT)/steps.txt || true); \
	echo "$$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# A sign-off run passes only on SIGNOFF PASS; OPEN, FAIL and ERROR count as failed steps.
signoff_step = start=$$(date +%s); echo "signoff: step $(1)"; \
	if { $(2); } 2>&1 | tee $(SIGNOFF_OUT)/$(1).log; then verdict=pass; else verdict=fail; fi; \
	if grep -q '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log && ! grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(1).log; then verdict=fail; fi; \
	echo "$(1) $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_OUT)/steps.txt

.PHONY: signoff
include flow/handoff.mk
include flow/current_density.mk
include flow/hold_budgets.mk
include flow/power_breakdown.mk
include flow/density_rules.mk
include flow/dropout_seen_self_test.mk
include flow/mutant_proofs.mk

# PORT PATH
# One partition port's paths, setup at slow and hold at fast, on the routed netlist with sign-off's
# parasitics: the port buffer and the hold cells on the path.
PORT_NAME ?= map_write_data[59]
PORT_PATH_DIR ?= $(OWN)/port_path
port-path:
	$(call own_need,$(P)/final/final.v $(P)/final/final.def)
	$(call own_timing,partition,$(PARTITION_SDC),scripts/port_path.tcl,$(PORT_PATH_DIR),port_path.rpt,PORT_NAME='$(PORT_NAME)')
	@grep -q '^summary func_fast min' $(PORT_PATH_DIR)/port_path.rpt

.PHONY: port-path
