# TOOL RECIPES
include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
