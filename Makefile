# SPEED GRADE AND OUTLINE
# GRADE selects the core clock and the sign-off level: 1000 (the default, 1.0 GHz, level henc, build/) or 1100
# (1.1 GHz, 909 ps, level henc_1100, build/1100/). make exports the period to synthesis, layout and sign-off's
# constraints, and the grade to the layout's settings (flow/henc.cfg).
# OUTLINE selects the outline: released (the default) or compact, the 62% outline of the chip's array of engines
# (level henc_compact, build/compact/), which is built at the released grade only.
GRADE ?= 1000
OUTLINE ?= released
ifeq ($(GRADE),1000)
LEVEL := henc
DEFAULT_BUILD := build
export HENC_CORE_PERIOD := 1000
else ifeq ($(GRADE),1100)
LEVEL := henc_1100
DEFAULT_BUILD := build/1100
export HENC_CORE_PERIOD := 909
# The grade's layout stages time the running minimum with the respin's tie stage applied and 40 ps in hand
PLACE_SDC := constraints/henc_func_tie.sdc
ROUTE_SDC := constraints/henc_func_tie.sdc
else
$(error GRADE must be 1000 or 1100)
endif
ifeq ($(OUTLINE),compact)
ifneq ($(GRADE),1000)
$(error the compact outline is built at GRADE=1000 only)
endif
LEVEL := henc_compact
DEFAULT_BUILD := build/compact
else ifneq ($(OUTLINE),released)
$(error OUTLINE must be released or compact)
endif
# The routed database of every layout goes through the ECO stage before fill.
FINISH_FROM := eco
BUILD ?= $(DEFAULT_BUILD)
export HENC_GRADE := $(GRADE)
export HENC_OUTLINE := $(OUTLINE)
# The layout settings that a grade or an outline changes, read by flow/settings.tcl over flow/henc.cfg
GRADE_SETTINGS := $(if $(filter-out 1000,$(GRADE)),flow/henc_$(GRADE).cfg)
OUTLINE_SETTINGS := $(if $(filter-out released,$(OUTLINE)),flow/henc_$(OUTLINE).cfg)
LAYOUT_SETTINGS := flow/henc.cfg $(GRADE_SETTINGS) $(OUTLINE_SETTINGS)

THREADS ?= 4
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_FLAGS ?=
SIGNOFF_RESPIN_CONFIG := signoff/$(LEVEL)_respin.toml

.PHONY: all ci lock bench mutants coverage early signoff check-routed check-hotspot test-check-hotspot clean

all: place

include tools/tools.mk
include tests/reset_xcheck/reset_xcheck.mk
include tests/scan_shift/scan_shift.mk
include tests/reset_arc/reset_arc.mk
include tests/lane_check/lane_check.mk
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
# The released grade's checks, the 1.1 GHz grade's synthesis and placement and the compact outline's run side by
# side, each in its own make and build folder, and each make's output is shown when it ends. Every layout must
# still place byte for byte as in release 1.5, whose sign-off verdicts then stand, and every layout's placed
# netlist goes through the scan shift simulation, which also checks that scan_en opens every macro clock gate.
CI_RELEASED := lock bench bench-respin mutants coverage synth place check-release-place eqcheck-place early \
	check-floorplan test-check-floorplan reset-xcheck-rtl reset-xcheck-synth test-reset-xcheck \
	test-reset-xcheck-gate scan-shift test-scan-shift test-scan-gate model-cases reset-arc-probe test-lane-check
CI_FAST := synth place check-release-place eqcheck-place early check-floorplan scan-shift
CI_COMPACT := synth place check-release-place eqcheck-place early check-floorplan scan-shift

.PHONY: ci-released ci-fast ci-compact
ci:
	$(MAKE) -j3 --output-sync=recurse ci-released ci-fast ci-compact

ci-released:
	$(MAKE) -j1 GRADE=1000 $(CI_RELEASED)

ci-fast:
	$(MAKE) -j1 GRADE=1100 $(CI_FAST)

ci-compact:
	$(MAKE) -j1 OUTLINE=compact $(CI_COMPACT)

# RELEASED PLACEMENT
.PHONY: check-release-place
check-release-place: $(BUILD)/place/henc_placed.def
	@sum=$$(sha256sum $< | cut -d ' ' -f 1); \
	if grep -q "^$$sum $(LEVEL)$$" runs/release-1.5-placed.sha256; then \
		echo "PASS $(LEVEL): the placed DEF is release 1.5's ($$sum)"; \
	else echo "FAIL $(LEVEL): the placed DEF ($$sum) is not release 1.5's"; exit 1; fi

# LAYOUT FIGURES
# East-west wires across each histogram column's edges against the tracks there (GAPS=a,b,c gives another
# outline's gaps), and the cell area that the layout added after synthesis, by kind.
.PHONY: field-crossings area-by-kind
field-crossings: $(BUILD)/route/henc_final.def
	python3 scripts/field_crossings.py $(addprefix --lef ,$(ROUTE_LEFS)) --routed $< $(if $(GAPS),--gaps $(GAPS)) \
		> $(BUILD)/route/field_crossings.txt; status=$$?; cat $(BUILD)/route/field_crossings.txt; exit $$status

area-by-kind: $(BUILD)/route/henc_final.def $(BUILD)/synth/henc.v
	for stage in place/henc_placed route/henc_final; do \
		python3 scripts/area_by_kind.py $(addprefix --lef ,$(ROUTE_LEFS)) --netlist $(BUILD)/synth/henc.v \
			--def $(BUILD)/$$stage.def > $(BUILD)/$$stage.area.txt || { cat $(BUILD)/$$stage.area.txt; exit 1; }; \
		sed "s|^AREA|AREA $$stage|" $(BUILD)/$$stage.area.txt; \
	done

# FULL SIGN-OFF FROM A CLEAN CHECKOUT
# The floorplan check reads the routed DEF too, for the keep-out, pins, macros and layers after routing.
check-routed: $(BUILD)/route/henc_final.def
	python3 scripts/check_floorplan.py $(addprefix --settings ,$(LAYOUT_SETTINGS)) \
		--floorplan $(BUILD)/place/henc_floorplan.def --placed $< --routed

# Both revisions, the base first because the respin is an edit of its routed database, then the hand-off views.
# The negative proof of the respin goes last, since it takes longest and has not yet ended with a difference.
signoff: signoff-base signoff-respin handoff test-eqcheck-respin

# A full sign-off run peaks at 18.6 GiB (base) and 21.6 GiB (respin) of resident memory (run release-1.4-1000,
# measured by scripts/peak_memory.py), so even under make -j a make runs its two full sign-off runs, and the rest
# of the sign-off, one after the other: two runs side by side in one make would take 40 GiB.
.NOTPARALLEL: signoff

.PHONY: signoff-base signoff-respin
signoff-base: gds picture-route check-routed check-vt check-spares test-check-vt test-check-spares \
		scan-shift-final reset-xcheck-rtl reset-xcheck-synth
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/henc
	$(MAKE) check-hotspot $(HOTSPOT_TEST) respin-room check-power-gates test-check-power-gates

signoff-respin: eco-respin route-respin gds-respin eqcheck-tie eqcheck-respin test-eqcheck-difference \
		xor-below-m1 test-xor-below-m1 spare-use test-spare-use spare-map test-spare-map
	signoff run $(SIGNOFF_RESPIN_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) -D eco=$(BUILD)/eco/respin \
		--out $(BUILD)/signoff/henc_respin

# MACRO CLOCK GATES ON THE WORKLOAD
# Every gated macro clock must toggle no more than its enable opens in the sign-off power run. The bad input is
# that run with one histogram bank's clock running every cycle, as with its gate held open.
POWER_RUN = $(BUILD)/signoff/henc
POWER_GATES_DIR = $(BUILD)/check-power-gates
.PHONY: check-power-gates test-check-power-gates
check-power-gates: $(POWER_RUN)/power/instances.tsv
	mkdir -p $(POWER_GATES_DIR)
	python3 scripts/power_breakdown.py $(POWER_RUN) --period $(HENC_CORE_PERIOD) --gated > $(POWER_GATES_DIR)/run.txt; \
		status=$$?; cat $(POWER_GATES_DIR)/run.txt; exit $$status

test-check-power-gates: $(POWER_RUN)/power/instances.tsv
	rm -rf $(POWER_GATES_DIR)/bad
	mkdir -p $(POWER_GATES_DIR)/bad/activity
	ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/power $(POWER_GATES_DIR)/bad/
	sed 's/^\(set "::so::activity(u_hist.g_bank\\\[3\\\].u_ram.u_macro.clk)" {\)[^ ]*/\1'"$$(sed -n \
		's/^set "::so::activity(clk_core)" {\([^ ]*\).*/\1/p' $(POWER_RUN)/activity/activity.tcl)"'/' \
		$(POWER_RUN)/activity/activity.tcl > $(POWER_GATES_DIR)/bad/activity/activity.tcl
	! cmp -s $(POWER_RUN)/activity/activity.tcl $(POWER_GATES_DIR)/bad/activity/activity.tcl
	python3 scripts/power_breakdown.py $(POWER_GATES_DIR)/bad --period $(HENC_CORE_PERIOD) --gated \
		> $(POWER_GATES_DIR)/bad.txt; test $$? -eq 3
	grep '^FAIL' $(POWER_GATES_DIR)/bad.txt
	grep -q '^FAIL gated clock runs beyond its enable: u_hist.g_bank\[3\].u_ram.u_macro.clk' $(POWER_GATES_DIR)/bad.txt

# TEMPERATURE RISE AT THE KEEP-OUT
# The keep-out's hottest point must read at least 95% of the block's peak rise at every substrate thickness,
# on the routed layout with the full sign-off run's power. The placed check takes the cell powers of an
# earlier run and only guides the floorplan. The bad input is release 1.0, built again from its commit.
THERMAL_MAP = python3 scripts/thermal_map.py $(addprefix --lef ,$(ROUTE_LEFS))
HOTSPOT_DIR = $(BUILD)/check-hotspot
HOTSPOT_POWER ?= $(BUILD)/signoff/henc/power/instances.tsv
RELEASE_1_0 = e4c7565
# The bad input is the same for both grades, so only the released grade's build makes it.
HOTSPOT_TEST := $(if $(filter 1000-released,$(GRADE)-$(OUTLINE)),test-check-hotspot) test-check-hotspot-listed
RELEASE_1_0_DIR = $(BUILD)/release-1.0

# A miss of the ratio that signoff/pending lists as hotspot_ratio is reported as open and lets the build go
# on, as long as every reading is at or above the figure listed for its thickness (hotspot_listed in the layout
# settings). A reading below it, or anything else that fails, such as an input that cannot be read, stops it.
HOTSPOT_LISTED = $(shell sed -n 's/^set hotspot_listed *{\(.*\)}.*/\1/p' $(LAYOUT_SETTINGS) | tail -1)

check-hotspot: $(BUILD)/signoff/henc/power/instances.tsv $(BUILD)/route/henc_final.def
	mkdir -p $(HOTSPOT_DIR)
	$(THERMAL_MAP) --def $(BUILD)/route/henc_final.def --power $< --png $(HOTSPOT_DIR)/rise_50um.png \
		--png-inf $(HOTSPOT_DIR)/rise_semi_infinite.png $(addprefix --listed ,$(HOTSPOT_LISTED)) \
		> $(HOTSPOT_DIR)/routed.txt; status=$$?; cat $(HOTSPOT_DIR)/routed.txt; \
		if [ $$status -eq 3 ] && grep -q '^hotspot_ratio ' signoff/pending; then \
			echo "OPEN check-hotspot: the miss is listed in signoff/pending (hotspot_ratio) at $(HOTSPOT_LISTED)"; \
			status=0; fi; \
		exit $$status

# The bad input of the listed figure is the same routed layout with the cost table's power moved 60 um east
# of the keep-out, which must read below the listed figure and fail.
.PHONY: test-check-hotspot-listed
test-check-hotspot-listed: $(BUILD)/signoff/henc/power/instances.tsv $(BUILD)/route/henc_final.def
	mkdir -p $(HOTSPOT_DIR)
	$(THERMAL_MAP) --quick --def $(BUILD)/route/henc_final.def --power $< $(addprefix --listed ,$(HOTSPOT_LISTED)) \
		--move u_seq.u_cost_ram.u_macro $$(sed -n "s/^FLOORPLAN keep-out (\([0-9.]*\), \([0-9.]*\)).*/\1 \2/p" \
		$(BUILD)/place/floorplan.log | awk '{print $$1 + 60, $$2 - 6}') > $(HOTSPOT_DIR)/listed-bad.txt; \
		status=$$?; cat $(HOTSPOT_DIR)/listed-bad.txt; test $$status -eq 1
	grep -q "FAIL, below the listed" $(HOTSPOT_DIR)/listed-bad.txt

# A reading, not a check (design review row 53): the same estimate with each macro at its own power in the
# sign-off power run instead of the requirements' IR power. Its misses are the model's weakness and are shown,
# not judged; it fails only when it cannot run.
.PHONY: hotspot-macro-run
hotspot-macro-run: $(BUILD)/signoff/henc/power/instances.tsv $(BUILD)/route/henc_final.def
	mkdir -p $(HOTSPOT_DIR)
	$(THERMAL_MAP) --macro-power run --def $(BUILD)/route/henc_final.def --power $< \
		--png $(HOTSPOT_DIR)/rise_50um_macro_run.png > $(HOTSPOT_DIR)/macro_run.txt; \
		status=$$?; cat $(HOTSPOT_DIR)/macro_run.txt; \
		if grep -q 'cannot run' $(HOTSPOT_DIR)/macro_run.txt || [ $$status -gt 1 ] \
			|| ! grep -q '^THERMAL t 50 um' $(HOTSPOT_DIR)/macro_run.txt; then exit 1; fi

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
