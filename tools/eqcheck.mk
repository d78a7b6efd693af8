EQUIVALENCE_TOOL := eqcheck

# $(call equivalence,TOP,RTL,NETLIST,STAGES,LIBS,WORK,OPTIONS): proves NETLIST equal to RTL with the
# stages of the synthesis run that NETLIST comes from as hints, and fails unless the proof is complete.
# OPTIONS: --clock NAME, --reset NAME=LEVEL, --constant NAME=VALUE, --remove-port NAME.
equivalence = python3 tools/equivalence.py --top $(1) --rtl "$(strip $(2))" --netlist $(3) --stages $(4) \
	--libs "$(strip $(5))" --work $(6) --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET) $(7)

# Seconds; a proof of the partition takes a few.
EQUIVALENCE_BUDGET ?= 600
