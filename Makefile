BUILD ?= build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/henc.toml

.PHONY: all ci lock bench mutants early signoff clean

all: place

include tools/tools.mk

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# EARLY CONSTRAINT CHECK ON THE PLACED DESIGN
early: $(BUILD)/place/henc_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci: lock bench synth place eqcheck-place early check-floorplan test-check-floorplan

clean:
	rm -rf $(BUILD)/*
