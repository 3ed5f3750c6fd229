# SPEED GRADE
# GRADE selects the core clock and the sign-off level: 1000 (the default, 1.0 GHz, level henc, build/) or 1100
# (1.1 GHz, 909 ps, level henc_1100, build/1100/). make exports the period to synthesis, layout and sign-off's
# constraints, and the grade to the layout's settings (flow/henc.cfg).
GRADE ?= 1000
ifeq ($(GRADE),1000)
LEVEL := henc
BUILD ?= build
export HENC_CORE_PERIOD := 1000
else ifeq ($(GRADE),1100)
LEVEL := henc_1100
BUILD ?= build/1100
export HENC_CORE_PERIOD := 909
else
$(error GRADE must be 1000 or 1100)
endif
export HENC_GRADE := $(GRADE)
# The layout settings that the faster grade changes, read by flow/setup.tcl over flow/henc.cfg
GRADE_SETTINGS := $(if $(filter-out 1000,$(GRADE)),flow/henc_$(GRADE).cfg)

THREADS ?= 4
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_FLAGS ?=
SIGNOFF_RESPIN_CONFIG := signoff/$(LEVEL)_respin.toml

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
# The released grade's checks and the 1.1 GHz grade's synthesis and placement run side by side, each in its own
# make and build folder, and each make's output is shown when it ends.
CI_RELEASED := lock bench bench-respin mutants coverage synth place eqcheck-place early check-floorplan \
	test-check-floorplan reset-xcheck-rtl reset-xcheck-synth test-reset-xcheck scan-shift test-scan-shift model-cases
CI_FAST := synth place eqcheck-place early check-floorplan

.PHONY: ci-released ci-fast
ci:
	$(MAKE) -j2 --output-sync=recurse ci-released ci-fast

ci-released:
	$(MAKE) -j1 GRADE=1000 $(CI_RELEASED)

ci-fast:
	$(MAKE) -j1 GRADE=1100 $(CI_FAST)

# FULL SIGN-OFF FROM A CLEAN CHECKOUT
# The floorplan check reads the routed DEF too, for the keep-out, pins, macros and layers after routing.
check-routed: $(BUILD)/route/henc_final.def
	python3 scripts/check_floorplan.py --settings flow/henc.cfg \
		--floorplan $(BUILD)/place/henc_floorplan.def --placed $<

# Both revisions, the base first because the respin is an edit of its routed database, then the hand-off views.
# The negative proof of the respin goes last, since it takes longest and has not yet ended with a difference.
signoff: signoff-base signoff-respin handoff test-eqcheck-respin

.PHONY: signoff-base signoff-respin
signoff-base: gds picture-route check-routed check-vt check-spares test-check-vt test-check-spares \
		scan-shift-final reset-xcheck-rtl reset-xcheck-synth
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/henc
	$(MAKE) check-hotspot $(HOTSPOT_TEST) respin-room

signoff-respin: eco-respin route-respin gds-respin eqcheck-tie eqcheck-respin test-eqcheck-difference \
		xor-below-m1 test-xor-below-m1 spare-use test-spare-use spare-map test-spare-map
	signoff run $(SIGNOFF_RESPIN_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) -D eco=$(BUILD)/eco/respin \
		--out $(BUILD)/signoff/henc_respin

# TEMPERATURE RISE AT THE KEEP-OUT
# The keep-out's hottest point must read at least 95% of the block's peak rise at every substrate thickness,
# on the routed layout with the full sign-off run's power. The placed check takes the cell powers of an
# earlier run and only guides the floorplan. The bad input is release 1.0, built again from its commit.
THERMAL_MAP = python3 scripts/thermal_map.py $(addprefix --lef ,$(ROUTE_LEFS))
HOTSPOT_DIR = $(BUILD)/check-hotspot
HOTSPOT_POWER ?= $(BUILD)/signoff/henc/power/instances.tsv
RELEASE_1_0 = e4c7565
# The bad input is the same for both grades, so only the released grade's build makes it.
HOTSPOT_TEST := $(if $(filter 1000,$(GRADE)),test-check-hotspot)
RELEASE_1_0_DIR = $(BUILD)/release-1.0

# A miss of the ratio that signoff/pending lists as hotspot_ratio is reported as open and lets the build go
# on. Anything else that fails, such as an input that cannot be read, stops it.
check-hotspot: $(BUILD)/signoff/henc/power/instances.tsv $(BUILD)/route/henc_final.def
	mkdir -p $(HOTSPOT_DIR)
	$(THERMAL_MAP) --def $(BUILD)/route/henc_final.def --power $< --png $(HOTSPOT_DIR)/rise_50um.png \
		--png-inf $(HOTSPOT_DIR)/rise_semi_infinite.png > $(HOTSPOT_DIR)/routed.txt; \
		status=$$?; cat $(HOTSPOT_DIR)/routed.txt; \
		if [ $$status -ne 0 ] && grep -q "^THERMAL FAIL the keep-out's hottest point" $(HOTSPOT_DIR)/routed.txt \
			&& grep -q '^hotspot_ratio ' signoff/pending; then \
			echo "OPEN check-hotspot: the miss is listed in signoff/pending (hotspot_ratio)"; status=0; fi; \
		exit $$status

.PHONY: check-hotspot-placed
check-hotspot-placed: $(BUILD)/place/henc_placed.def
	mkdir -p $(HOTSPOT_DIR)
	$(THERMAL_MAP) --quick --def $< --power $(HOTSPOT_POWER) --png $(HOTSPOT_DIR)/placed_50um.png \
		> $(HOTSPOT_DIR)/placed.txt; status=$$?; cat $(HOTSPOT_DIR)/placed.txt; exit $$status

$(RELEASE_1_0_DIR)/power.tsv:
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) -C $(RELEASE_1_0_DIR)/src BUILD=build THREADS=$(THREADS) finish > $(RELEASE_1_0_DIR)/build.log 2>&1 \
		|| (tail -20 $(RELEASE_1_0_DIR)/build.log; exit 1)
	cd $(RELEASE_1_0_DIR)/src && signoff run signoff/henc.toml --only power -j $(THREADS) \
		--out build/signoff/power > ../power.log 2>&1 || (tail -20 ../power.log; exit 1)
	cp $(RELEASE_1_0_DIR)/src/build/signoff/power/power/instances.tsv $@

test-check-hotspot: $(RELEASE_1_0_DIR)/power.tsv
	mkdir -p $(HOTSPOT_DIR)
	! $(THERMAL_MAP) --def $(RELEASE_1_0_DIR)/src/build/route/henc_final.def --power $< \
		> $(HOTSPOT_DIR)/release-1.0.txt
	cat $(HOTSPOT_DIR)/release-1.0.txt
	grep -q "^THERMAL FAIL the keep-out's hottest point" $(HOTSPOT_DIR)/release-1.0.txt

clean:
	rm -rf $(BUILD)/*
