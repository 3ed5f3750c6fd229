# FOUR-STATE SIMULATION
# $(call sim_run,FILE_LIST,TOP,LOG,OPTIONS) compiles and runs one bench. The simulator exits 1 on
# $error, and the caller still looks for the bench's own verdict in LOG.
SIM_THREADS ?= 1
sim_run = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 -f $(1) --top $(2) $(4) > $(3) 2>&1

# STATIC TIMING OF A SMALL CASE
# $(call timing_run,SCRIPT,LOG) runs one timing script in the router and leaves its log in LOG.
timing_run = laypnr -exit $(1) > $(2) 2>&1

# Netlists run on the kit's cell models without their specify blocks, from an unknown state.
SIM_NETLIST_OPTIONS = -nospecify
