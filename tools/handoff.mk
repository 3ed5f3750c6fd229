BUILD ?= build
THREADS ?= 4

# REVISIONS
# A layout folder holds the final database, DEF, GDS and netlist of a revision under one stem, and a sign-off
# folder the full sign-off run on that layout. make handoff builds every revision named in HANDOFF_REVISION.
HANDOFF_REVISION ?= base respin
LAYOUT_DIR_base ?= $(BUILD)/route
LAYOUT_STEM_base ?= henc_final
SIGNOFF_DIR_base ?= $(BUILD)/signoff/henc
LAYOUT_DIR_respin ?= $(BUILD)/respin
LAYOUT_STEM_respin ?= henc_respin
SIGNOFF_DIR_respin ?= $(BUILD)/signoff/henc_respin

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SOURCES = flow/handoff.tcl flow/settings.tcl $(LAYOUT_SETTINGS) constraints/henc_handoff.sdc constraints/henc_func.sdc \
	constraints/henc_shift.sdc constraints/henc_common.sdc constraints/henc_grade.sdc
SPARE_MAP_SCRIPT = scripts/spare_map.py

.PHONY: handoff handoff-revision test-check-handoff

handoff:
	@failed=; \
	for revision in $(HANDOFF_REVISION); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-revision \
			HANDOFF_REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off failed for:$$failed"; exit 1; fi

ifeq ($(words $(HANDOFF_REVISION)),1)

# Inputs are named by their absolute paths, so that make takes them as they stand. The layout and the sign-off
# run are never rebuilt for a hand-off, and a missing input stops it.
HANDOFF_LAYOUT := $(abspath $(LAYOUT_DIR_$(HANDOFF_REVISION)))
HANDOFF_SIGNOFF := $(abspath $(SIGNOFF_DIR_$(HANDOFF_REVISION)))
HANDOFF_STEM := $(HANDOFF_LAYOUT)/$(LAYOUT_STEM_$(HANDOFF_REVISION))
HANDOFF_OUT := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_DB := $(HANDOFF_STEM).odb

HANDOFF_INPUTS := $(addprefix $(HANDOFF_STEM).,gds v odb def) $(HANDOFF_SIGNOFF)/report.json \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/setup.rpt $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/hold.rpt)) \
	$(HANDOFF_SIGNOFF)/ir/VDD.log $(HANDOFF_SIGNOFF)/ir/VSS.log

$(HANDOFF_INPUTS):
	@echo "missing input of the $(HANDOFF_REVISION) hand-off: $@"
	@exit 1

HANDOFF_FILES := $(addprefix $(HANDOFF_OUT)/,henc.gds henc.v henc.lef check_views.txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/henc_$(corner).lib $(HANDOFF_OUT)/henc_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/henc_$(mode).sdc) \
	$(patsubst $(HANDOFF_SIGNOFF)/%,$(HANDOFF_OUT)/reports/%,$(filter %.rpt %.log,$(HANDOFF_INPUTS))) \
	$(HANDOFF_OUT)/reports/timing_summary.txt $(HANDOFF_OUT)/reports/ir_summary.txt \
	$(HANDOFF_OUT)/reports/reset_arcs.txt

ifneq ($(wildcard $(SPARE_MAP_SCRIPT)),)
HANDOFF_FILES += $(HANDOFF_OUT)/henc_spares.csv
HANDOFF_ABSENT :=
else
HANDOFF_ABSENT := --absent "henc_spares.csv=$(SPARE_MAP_SCRIPT) is not in this checkout"
endif

handoff-revision: $(HANDOFF_OUT)/MANIFEST.txt

# $(call handoff_session,VIEW,CORNER,SDC,SPEF): one router session that writes $@.
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	THREADS=$(THREADS) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_SPEF=$(4) \
		HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$@.new \
		laypnr -exit flow/handoff.tcl > $(HANDOFF_OUT)/logs/$(@F).log 2>&1 \
		|| (tail -20 $(HANDOFF_OUT)/logs/$(@F).log; rm -f $@.new; exit 1)
	test -s $@.new
	mv $@.new $@
	@grep -E '^(ABSTRACT|VIEW|RESET|worst slack)' $(HANDOFF_OUT)/logs/$(@F).log
endef

# $(call handoff_copy): copies $< to $@, and an empty input fails.
define handoff_copy
	@mkdir -p $(@D)
	test -s $<
	cp $< $@.new
	mv $@.new $@
endef

# LAYOUT
$(HANDOFF_OUT)/henc.gds: $(HANDOFF_STEM).gds
	$(handoff_copy)

$(HANDOFF_OUT)/henc.v: $(HANDOFF_STEM).v
	$(handoff_copy)

$(HANDOFF_OUT)/henc.lef: $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	$(call handoff_session,abstract,,,)

# TIMING VIEWS, ONE SESSION A CORNER
$(HANDOFF_OUT)/henc_%.lib: $(HANDOFF_DB) $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF_SOURCES)
	$(call handoff_session,timing,$*,constraints/henc_handoff.sdc,$(HANDOFF_SIGNOFF)/parasitics/$*.spef)

$(HANDOFF_OUT)/henc_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	$(handoff_copy)

# CONSTRAINTS BY MODE, AS SIGNED OFF
$(HANDOFF_OUT)/henc_%.sdc: $(HANDOFF_DB) $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SOURCES)
	$(call handoff_session,constraints,SS,constraints/henc_$*.sdc,$(HANDOFF_SIGNOFF)/parasitics/SS.spef)

# SIGN-OFF REPORTS
$(HANDOFF_OUT)/reports/%: $(HANDOFF_SIGNOFF)/%
	$(handoff_copy)

$(HANDOFF_OUT)/reports/timing_summary.txt: $(HANDOFF_SIGNOFF)/report.json scripts/summarize_signoff.py
	@mkdir -p $(@D)
	python3 scripts/summarize_signoff.py --report $< --check slack --check clocks --check electrical \
		--check parasitics --out $@

$(HANDOFF_OUT)/reports/ir_summary.txt: $(HANDOFF_SIGNOFF)/report.json scripts/summarize_signoff.py
	@mkdir -p $(@D)
	python3 scripts/summarize_signoff.py --report $< --check ir --check grid --out $@

# RESET PINS TO THE HANDSHAKES
# The fall of tok_ready and out_valid behind their reset pins, as each timing view's session timed it.
$(HANDOFF_OUT)/reports/reset_arcs.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/henc_$(corner).lib)
	@mkdir -p $(@D)
	grep -h '^RESET' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/logs/henc_$(corner).lib.log) > $@.new
	test "$$(grep -c '^RESET' $@.new)" -eq $(words $(HANDOFF_CORNERS) $(HANDOFF_CORNERS))
	cat $@.new
	mv $@.new $@

# SPARE MAP
$(HANDOFF_OUT)/henc_spares.csv: $(HANDOFF_STEM).def $(SPARE_MAP_SCRIPT)
	python3 $(SPARE_MAP_SCRIPT) --def $< $(addprefix --lef ,$(ROUTE_LEFS)) --csv $@.new
	test -s $@.new
	mv $@.new $@

# CHECKS AND MANIFEST
HANDOFF_CHECK_ARGS = --lef $(HANDOFF_OUT)/henc.lef --def $(HANDOFF_STEM).def \
	$(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_OUT)/henc_$(corner).lib)

$(HANDOFF_OUT)/check_views.txt: $(HANDOFF_OUT)/henc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/henc_$(corner).lib) \
		$(HANDOFF_STEM).def scripts/check_handoff_views.py
	python3 scripts/check_handoff_views.py $(HANDOFF_CHECK_ARGS) > $@.new || (cat $@.new; rm -f $@.new; exit 1)
	cat $@.new
	mv $@.new $@

$(HANDOFF_OUT)/MANIFEST.txt: $(HANDOFF_FILES) scripts/write_handoff_manifest.py
	python3 scripts/write_handoff_manifest.py --dir $(HANDOFF_OUT) --revision $(HANDOFF_REVISION) \
		--layout $(HANDOFF_STEM) --signoff $(HANDOFF_SIGNOFF) $(HANDOFF_ABSENT) \
		$(addprefix --source ,$(HANDOFF_SOURCES) tools/handoff.mk scripts/check_handoff_views.py \
			scripts/summarize_signoff.py scripts/write_handoff_manifest.py)

# The bad copies swap the SS and FF views, take the arc from rst_core_n to tok_ready out of the view given as SS,
# and give the LEF a wider size and a die-wide M3 obstruction over the keep-out. The check must fail on exactly
# those four targets. The manifest must then refuse a GDS that
# the sign-off run did not judge, an empty file and a file of no known kind.
test-check-handoff: $(HANDOFF_OUT)/check_views.txt
	rm -rf $(BUILD)/check-handoff
	mkdir -p $(BUILD)/check-handoff/layout $(BUILD)/check-handoff/views
	sed -E -e 's/^( *SIZE )[0-9.]+ BY/\1300.000 BY/' \
		-e '/^ *OBS/,/^ *END$$/s/^( *LAYER M3 ;)$$/\1\n     RECT  0 0 1000 1000 ;/' \
		$(HANDOFF_OUT)/henc.lef > $(BUILD)/check-handoff/bad.lef
	sed -e 's/related_pin : "rst_core_n"/related_pin : "rst_none"/' $(HANDOFF_OUT)/henc_FF.lib \
		> $(BUILD)/check-handoff/bad_FF.lib
	! python3 scripts/check_handoff_views.py --lef $(BUILD)/check-handoff/bad.lef \
		--def $(HANDOFF_STEM).def --lib SS=$(BUILD)/check-handoff/bad_FF.lib \
		--lib TT=$(HANDOFF_OUT)/henc_TT.lib --lib FF=$(HANDOFF_OUT)/henc_SS.lib > $(BUILD)/check-handoff/bad.txt
	cat $(BUILD)/check-handoff/bad.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check-handoff/bad.txt)" -eq 4
	grep -q '^FAIL lef size' $(BUILD)/check-handoff/bad.txt
	grep -q '^FAIL reset arc SS rst_core_n to tok_ready' $(BUILD)/check-handoff/bad.txt
	grep -q '^FAIL keep-out' $(BUILD)/check-handoff/bad.txt
	grep -q '^FAIL FF below SS' $(BUILD)/check-handoff/bad.txt
	echo 'not a layout' > $(BUILD)/check-handoff/layout/bad.gds
	ln -s $(HANDOFF_STEM).def $(BUILD)/check-handoff/layout/bad.def
	touch $(BUILD)/check-handoff/views/henc.v
	echo 'notes' > $(BUILD)/check-handoff/views/notes.txt
	! python3 scripts/write_handoff_manifest.py --dir $(BUILD)/check-handoff/views --revision bad \
		--layout $(BUILD)/check-handoff/layout/bad --signoff $(HANDOFF_SIGNOFF) > $(BUILD)/check-handoff/manifest.txt
	cat $(BUILD)/check-handoff/manifest.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check-handoff/manifest.txt)" -eq 3
	grep -q '^FAIL manifest: .*bad.gds is not the file' $(BUILD)/check-handoff/manifest.txt
	grep -q '^FAIL manifest: henc.v is empty' $(BUILD)/check-handoff/manifest.txt
	grep -q '^FAIL manifest: notes.txt is of no known kind' $(BUILD)/check-handoff/manifest.txt

else
handoff-revision test-check-handoff:
	@echo "$@ takes one revision, for example HANDOFF_REVISION=base"
	@exit 1
endif
