SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

THREADS ?= 4
export THREADS

.DEFAULT_GOAL := all
all: partition-abstract partition-picture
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
KIT_FILES := $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_SLOW_LIB) $(STDCELL_TYP_LIB) $(STDCELL_FAST_LIB) \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl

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
ABSTRACT_SOURCE ?= place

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
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/place.tcl flow/scan_stitch.tcl $(PARTITION_INPUTS))

$(P)/place/placed.odb: $(P)/place/inputs.sha256
	$(PARTITION_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(P)/pdn/pdn.odb SDC_FILE=$(PARTITION_SDC) \
	$(call layout,$(PARTITION_FLOW)/place.tcl,$(@D)/place.log)

$(P)/place/global.odb $(P)/place/placed.def: $(P)/place/placed.odb

# The abstract can be written from an earlier stage (ABSTRACT_SOURCE=floorplan), since the top's
# floorplan needs the outline and pins first.
ABSTRACT_INPUT := $(P)/$(ABSTRACT_SOURCE)/$(if $(filter place,$(ABSTRACT_SOURCE)),placed,$(ABSTRACT_SOURCE)).odb

$(P)/abstract/inputs.sha256: $(ABSTRACT_INPUT) FORCE
	$(call stamp,$< $(PARTITION_SDC) $(PARTITION_FLOW)/abstract.tcl $(PARTITION_INPUTS))

PARTITION_ABSTRACT := $(P)/abstract/raycast_partition.lef $(foreach c,slow typ fast,$(P)/abstract/raycast_partition_$(c).lib)

# One session for each corner, since a session with several corners writes the slow clock-to-output
# into every view.
$(PARTITION_ABSTRACT) &: $(P)/abstract/inputs.sha256
	for corner in slow typ fast; do \
	    $(PARTITION_ENV) CORNER=$$corner STAGE_DIR=$(@D) STAGE_INPUT=$(ABSTRACT_INPUT) SDC_FILE=$(PARTITION_SDC) \
	    $(call layout,$(PARTITION_FLOW)/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	done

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

runs/raycast_partition_place.png: $(P)/place/picture.sha256
	$(PARTITION_ENV) STAGE_INPUT=$(P)/place/placed.def PICTURE=$@ \
	$(call picture,$(PARTITION_FLOW)/picture.tcl,$(P)/place/picture.log)

partition-synth: $(P)/synth/synth.v
partition-floorplan: $(P)/floorplan/floorplan.odb
partition-pdn: $(P)/pdn/pdn.odb
partition-place: $(P)/place/placed.odb
partition-abstract: $(PARTITION_ABSTRACT)
partition-picture: runs/raycast_partition_place.png

partition-early: $(P)/place/placed.odb
	signoff run signoff/raycast_partition.toml --early $(P)/place/placed.def --out build/flow_p/early

ci: ci-flow partition-early

clean-partition:
	rm -rf $(P)

.PHONY: ci clean-partition ci-flow partition-synth partition-floorplan partition-pdn partition-place partition-abstract \
	partition-picture partition-early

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
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/regions.tcl flow/scan_stitch.tcl $(TOP_INPUTS))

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

runs/raycast_top_place.png: $(T)/place/picture.sha256
	$(TOP_ENV) STAGE_INPUT=$(T)/place/placed.def PICTURE=$@ \
	$(call picture,$(TOP_FLOW)/picture.tcl,$(T)/place/picture.log)

top-synth: $(T)/synth/synth.v
top-floorplan: $(T)/floorplan/floorplan.odb
top-pdn: $(T)/pdn/pdn.odb
top-place: $(T)/place/placed.odb
top-congestion: $(T)/congestion/congestion.rpt
top-picture: runs/raycast_top_place.png

.PHONY: top-synth top-floorplan top-pdn top-place top-congestion top-picture
