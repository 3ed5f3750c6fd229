BUILD ?= build
ECO_DIR = $(BUILD)/eco
ECO_RTL = $(sort $(wildcard rtl/*.sv))
ECO_PATCHES_tie = eco/tie.patch
ECO_PATCHES_respin = eco/tie.patch eco/sticky.patch

# Bench revision switch for the respin, added to the bench entry of the generated design description
RESPIN_BENCH_DEFINES = HENC_RESPIN
RESPIN_BENCH_PLUSARG =
# The run that shows both changes at the ports. The base's seven runs already take most of the bench time.
RESPIN_BENCH_RUNS = +test=revisions

.PHONY: eco-tie eco-respin bench-respin eco-sources

eco-tie: $(ECO_DIR)/tie/applied
eco-respin: $(ECO_DIR)/respin/applied $(ECO_DIR)/respin/design.json

# CONTENT STAMPS
# Make compares times only, so each copy depends on a checksum list that is rewritten only when the RTL or one
# of its patches changes in content. A touched but unchanged file then redoes nothing.
eco-sources:

$(ECO_DIR)/%.sum: eco-sources
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL) $(ECO_PATCHES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPIES
# A patch must apply exactly. Fuzz, an offset, a reversed or a failed hunk stops the copy.
define eco_copy
	rm -rf $(ECO_DIR)/$(1)/rtl $(ECO_DIR)/$(1)/applied
	mkdir -p $(ECO_DIR)/$(1)
	cp -r rtl $(ECO_DIR)/$(1)/rtl
	for patch in $(ECO_PATCHES_$(1)); do \
		patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(ECO_DIR)/$(1) -i $(CURDIR)/$$patch \
			> $(ECO_DIR)/$(1)/patch.log 2>&1 || { cat $(ECO_DIR)/$(1)/patch.log; echo "$$patch does not apply"; exit 1; }; \
		! grep "Hunk" $(ECO_DIR)/$(1)/patch.log || { echo "$$patch does not apply exactly"; exit 1; }; \
	done
	touch $(ECO_DIR)/$(1)/applied
endef

$(ECO_DIR)/tie/applied: $(ECO_DIR)/tie.sum
	$(call eco_copy,tie)

$(ECO_DIR)/respin/applied: $(ECO_DIR)/respin.sum
	$(call eco_copy,respin)

# RESPIN DESIGN DESCRIPTION
# The base description with every RTL file taken from the patched copy, and the bench switched to the respin.
# It is written on every call and replaced only when it changes, so a switch given on the command line counts.
$(ECO_DIR)/respin/design.json: $(ECO_DIR)/respin/applied eco-sources
	@python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		bench = design["bench"]; \
		defines = sys.argv[2].split(); \
		design["files"] = [sys.argv[1] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
		design["inc"] = [sys.argv[1] + "/" + name if name.startswith("rtl") else name for name in design["inc"]]; \
		bench.update({"defines": bench.get("defines", []) + defines} if defines else {}); \
		bench["plusargs"] = [(run + " " + sys.argv[3]).strip() for run in bench["plusargs"] + sys.argv[5].split(",")]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' \
		$(ECO_DIR)/respin "$(RESPIN_BENCH_DEFINES)" "$(RESPIN_BENCH_PLUSARG)" $@.new "$(RESPIN_BENCH_RUNS)"
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# RESPIN BENCH
bench-respin: eco-respin
	signoff run signoff/henc_respin.toml -D eco=$(ECO_DIR)/respin --only lock,design,bench --out $(BUILD)/signoff/respin-bench
