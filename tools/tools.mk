SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad

include tools/eqcheck.mk
include tools/simulator.mk

# $(call synthesize,LOG): runs tools/synth.tcl on the variables that the recipe sets.
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# The router's own commands that the stage scripts use, as procedures.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout,SCRIPT,LOG): runs one stage script in the router.
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call picture,SCRIPT,LOG): OpenROAD draws the pictures, since the router draws none. It can't read
# the router's database, so it reads the stage's DEF.
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# The router's messages for a constraint whose object list matched nothing.
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(PICTURE_TOOL) -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions
