BUILD ?= build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/henc.toml
SIGNOFF_FLAGS ?=
SIGNOFF_RESPIN_CONFIG := signoff/henc_respin.toml

.PHONY: all ci lock bench mutants coverage early signoff check-routed check-hotspot test-check-hotspot clean

all: place

include tools/tools.mk
include tests/reset_xcheck/reset_xcheck.mk
include tests/scan_shift/scan_shift.mk
include model/model.mk
include eco/eco.mk
include tools/respin.mk
include tools/handoff.mk

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

# The placement stage writes its netlist beside the DEF
$(BUILD)/place/henc_placed.v: $(BUILD)/place/henc_placed.def ;

# EARLY CONSTRAINT CHECK ON THE PLACED DESIGN
early: $(BUILD)/place/henc_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci: lock bench bench-respin mutants coverage synth place eqcheck-place early check-floorplan test-check-floorplan \
	reset-xcheck-rtl reset-xcheck-synth test-reset-xcheck scan-shift test-scan-shift model-cases

# FULL SIGN-OFF FROM A CLEAN CHECKOUT
# The floorplan check reads the routed DEF too, for the keep-out, pins, macros and layers after routing.
check-routed: $(BUILD)/route/henc_final.def
	python3 scripts/check_floorplan.py --settings flow/henc.cfg \
		--floorplan $(BUILD)/place/henc_floorplan.def --placed $<

# Both revisions, the base first because the respin is an edit of its routed database, then the hand-off views.
signoff: signoff-base signoff-respin handoff

.PHONY: signoff-base signoff-respin
signoff-base: gds picture-route check-routed check-vt check-spares test-check-vt test-check-spares \
		scan-shift-final reset-xcheck-rtl reset-xcheck-synth respin-room
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/henc
	$(MAKE) check-hotspot test-check-hotspot

signoff-respin: eco-respin route-respin gds-respin eqcheck-tie eqcheck-respin test-eqcheck-respin \
		xor-below-m1 test-xor-below-m1 spare-use test-spare-use spare-map test-spare-map
	signoff run $(SIGNOFF_RESPIN_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) -D eco=$(BUILD)/eco/respin \
		--out $(BUILD)/signoff/henc_respin

# POWER DENSITY AGAINST THE KEEP-OUT, FROM THE FULL SIGN-OFF RUN
# The keep-out must touch the densest tile. The bad copy moves the keep-out's
# M1 blockage, which the map reads as the box, 100 um west.
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
POWER_MAP_LEFS = $(foreach macro,fakeram_256x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x28 \
	fakeregfile_32x46,--lef $(KIT_LEF)/$(macro).lef)

check-hotspot: $(BUILD)/signoff/henc/power/instances.tsv $(BUILD)/route/henc_final.def
	python3 scripts/power_map.py --def $(BUILD)/route/henc_final.def --power $< $(POWER_MAP_LEFS)

test-check-hotspot: $(BUILD)/signoff/henc/power/instances.tsv $(BUILD)/route/henc_final.def
	mkdir -p $(BUILD)/check-hotspot
	awk '/^ *- LAYER M1 \+ EXCEPTPGNET RECT/ { $$8 -= 100000; $$12 -= 100000 } { print }' \
		$(BUILD)/route/henc_final.def > $(BUILD)/check-hotspot/moved.def
	! cmp -s $(BUILD)/route/henc_final.def $(BUILD)/check-hotspot/moved.def
	! python3 scripts/power_map.py --def $(BUILD)/check-hotspot/moved.def --power $< $(POWER_MAP_LEFS) \
		> $(BUILD)/check-hotspot/moved.txt
	cat $(BUILD)/check-hotspot/moved.txt
	grep -q '^POWER FAIL' $(BUILD)/check-hotspot/moved.txt

clean:
	rm -rf $(BUILD)/*
