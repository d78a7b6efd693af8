SIMULATOR := poppy

# $(call simulate,TOP,FILE_LIST,SEED,LOG): a four-state run of the files that FILE_LIST names, from X,
# with the cells' specify blocks off. The simulator exits 1 on $error or a failed assertion.
simulate = $(SIMULATOR) sim -f $(2) -nospecify --top $(1) --seed $(3) > $(4) 2>&1

# $(call verilate,TOP,FILES,FOLDER,LOG): a two-state build of a netlist bench as FOLDER/simulation.
# Netlist cells come from Liberty, so their lint warnings are not fatal.
verilate = $(SIMULATOR) verilate --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module $(1) --Mdir $(3) -o simulation $(2) > $(4) 2>&1

# Run options of such a build: every register starts at a random value drawn from SEED.
verilated_run = +verilator+rand+reset+2 +verilator+seed+$(1)
