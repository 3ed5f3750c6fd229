BUILD ?= build
PYTHON_EXE ?= python3

# Base layout and synthesis that the respin starts from, and where it goes
RESPIN_BASE ?= $(BUILD)/route
RESPIN_SYNTH ?= $(BUILD)/synth
RESPIN_DIR ?= $(BUILD)/respin
RESPIN_THREADS ?= 3
RESPIN_SYNTH_SCRIPT ?= tools/synth.tcl

# Patched RTL copies, each folder with rtl/ and an applied stamp, and the RTL of the base
RESPIN_RTL_DIR ?= $(BUILD)/eco
RESPIN_PLAIN_RTL ?= rtl

SPARE_LIMIT = 30
ASAP7_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
RESPIN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ROUTE_LEFS)

.PHONY: route-tie route-respin gds-respin eqcheck-tie eqcheck-respin eqcheck-respin-unpatched \
	test-eqcheck-respin test-eqcheck-difference xor-below-m1 test-xor-below-m1 spare-use test-spare-use spare-map \
	test-spare-map

route-tie: $(RESPIN_DIR)/henc_tie.odb
route-respin: $(RESPIN_DIR)/henc_respin.odb
gds-respin: $(RESPIN_DIR)/henc_respin.gds

# $(call respin_stage,SCRIPT,DATABASE,LOG): one router session on a routed database.
define respin_stage
	THREADS=$(RESPIN_THREADS) PLACE_DIR=$(RESPIN_DIR) ECO_FROM=$(2) ECO_DIR=$(RESPIN_DIR) \
		laypnr -exit $(1) > $(RESPIN_DIR)/$(3).log 2>&1 || (tail -30 $(RESPIN_DIR)/$(3).log; exit 1)
endef

# $(call respin_gds,DEF,GDS,LOG): streams a DEF as tools/route.mk does for the base.
define respin_gds
	$(PYTHON_EXE) flow/gds.py --def $(1) --out $(2) --top henc --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(RESPIN_LEFS)) \
		$(foreach vt,$(ROUTE_VT),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty 'fake.*' > $(3) 2>&1 || (tail -20 $(3); rm -f $(2); exit 1)
	@grep '^GDS' $(3)
endef

$(RESPIN_DIR):
	mkdir -p $@

# TIE CHANGE ON THE FILLED BASE
$(RESPIN_DIR)/tie.sum: flow/eco_tie.tcl flow/eco_spares.tcl flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) \
		route-always | $(RESPIN_DIR)
	$(call content_stamp,$(RESPIN_BASE))

$(RESPIN_DIR)/henc_tie.odb: $(RESPIN_BASE)/henc_final.odb $(RESPIN_DIR)/tie.sum
	rm -f $(RESPIN_DIR)/henc_tie.*
	$(call respin_stage,flow/eco_tie.tcl,$<,tie)
	@grep -E '^TIE' $(RESPIN_DIR)/tie.log

$(RESPIN_DIR)/henc_tie.def $(RESPIN_DIR)/henc_tie.v: $(RESPIN_DIR)/henc_tie.odb ;

# STICKY CHANGE ON TOP OF IT
$(RESPIN_DIR)/sticky.sum: flow/eco_sticky.tcl flow/eco_spares.tcl flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) route-always \
		| $(RESPIN_DIR)
	$(call content_stamp,$(RESPIN_BASE))

$(RESPIN_DIR)/henc_respin.odb: $(RESPIN_DIR)/henc_tie.odb $(RESPIN_DIR)/sticky.sum
	rm -f $(RESPIN_DIR)/henc_respin.*
	$(call respin_stage,flow/eco_sticky.tcl,$<,sticky)
	@grep -E '^STICKY' $(RESPIN_DIR)/sticky.log

$(RESPIN_DIR)/henc_respin.def $(RESPIN_DIR)/henc_respin.v: $(RESPIN_DIR)/henc_respin.odb ;

$(RESPIN_DIR)/henc_respin.gds: $(RESPIN_DIR)/henc_respin.def flow/gds.py
	$(call respin_gds,$<,$@,$(RESPIN_DIR)/gds.log)

# PATCHED RTL
# Each revision's file list is the base synthesis's own, with the RTL taken
# from the patched copy.
$(RESPIN_SYNTH)/files.f: $(RESPIN_SYNTH)/henc.v ;

$(RESPIN_DIR)/ref-%/files.f: $(RESPIN_SYNTH)/files.f
	mkdir -p $(@D)
	sed -e 's|^rtl/|$(RTL)/|' -e 's|^+incdir+rtl|+incdir+$(RTL)|' $< > $@
	cp $(RESPIN_SYNTH)/libraries.txt $(@D)/

$(RESPIN_DIR)/ref-tie/files.f: RTL = $(RESPIN_RTL_DIR)/tie/rtl
$(RESPIN_DIR)/ref-tie/files.f: $(RESPIN_RTL_DIR)/tie/applied
$(RESPIN_DIR)/ref-respin/files.f: RTL = $(RESPIN_RTL_DIR)/respin/rtl
$(RESPIN_DIR)/ref-respin/files.f: $(RESPIN_RTL_DIR)/respin/applied
$(RESPIN_DIR)/ref-plain/files.f: RTL = $(RESPIN_PLAIN_RTL)

# The base's synthesis stages describe the old logic and lead the proof of a
# changed netlist astray, so each revision is synthesized again with the base's
# script. Its netlist is also what sign-off compares the respin with.
$(RESPIN_DIR)/synth-%/henc.v: $(RESPIN_DIR)/ref-%/files.f $(RESPIN_SYNTH_SCRIPT) $(SYNTH_SDC) constraints/henc_common.sdc \
		constraints/henc_grade.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $< $(@D)/files.f
	gatesyn --run-record $(@D)/run.json $(RESPIN_SYNTH_SCRIPT) $(SYNTH_TOP) $(@D) $(RESPIN_THREADS) \
		$(@D)/files.f $(SYNTH_SDC) > $(@D)/synth.log 2>&1 || (grep -E '^ERROR' $(@D)/synth.log; rm -f $@; exit 1)
	@cat $(@D)/summary.txt

# PROOFS
# As tools/eqcheck.mk proves the base: scan_en and test_mode held at 0, and
# scan_out taken off both sides.
eqcheck-tie: private SYNTH_DIR = $(RESPIN_DIR)/synth-tie
eqcheck-tie: private THREADS = $(RESPIN_THREADS)
eqcheck-tie: $(RESPIN_DIR)/henc_tie.v $(RESPIN_DIR)/synth-tie/henc.v
	$(call eqcheck_run,$<,$(RESPIN_DIR)/eqcheck-tie,$(RESPIN_DIR)/synth-tie/stages)

eqcheck-respin: private SYNTH_DIR = $(RESPIN_DIR)/synth-respin
eqcheck-respin: private THREADS = $(RESPIN_THREADS)
eqcheck-respin: $(RESPIN_DIR)/henc_respin.v $(RESPIN_DIR)/synth-respin/henc.v
	$(call eqcheck_run,$<,$(RESPIN_DIR)/eqcheck-respin,$(RESPIN_DIR)/synth-respin/stages)

# The respin netlist against the RTL without the patches must not prove
# equal, and the test takes only a difference with a trace (exit 1). No answer
# (exit 2), a pass or a check that did not run fails it. The proof starts from
# both resets low, as the block is defined only after a reset. Four ticks let
# each pin's two-flop crossing into the other domain assert as well.
.IGNORE: eqcheck-respin-unpatched
eqcheck-respin-unpatched: private SYNTH_DIR = $(RESPIN_DIR)/ref-plain
eqcheck-respin-unpatched: private THREADS = $(RESPIN_THREADS)
eqcheck-respin-unpatched: private EQCHECK_RESET = {rst_core_n: 0, rst_fabric_n: 0}
eqcheck-respin-unpatched: $(RESPIN_DIR)/henc_respin.v $(RESPIN_DIR)/ref-plain/files.f $(RESPIN_DIR)/synth-respin/henc.v
	$(call eqcheck_run,$<,$(RESPIN_DIR)/eqcheck-unpatched,$(RESPIN_DIR)/synth-respin/stages)

# A proof that ends with no answer while signoff/pending lists respin_negative_proof is reported as open and
# lets the build go on. An unreadable report or a proof that passes still fails.
test-eqcheck-respin: eqcheck-respin-unpatched
	python3 tools/eqcheck_difference.py $(RESPIN_DIR)/eqcheck-unpatched/report.json \
		> $(RESPIN_DIR)/eqcheck-unpatched/judgement.txt; status=$$?; cat $(RESPIN_DIR)/eqcheck-unpatched/judgement.txt; \
		if [ $$status -ne 0 ] && grep -q '^INCONCLUSIVE exit 2' $(RESPIN_DIR)/eqcheck-unpatched/judgement.txt \
			&& grep -q '^respin_negative_proof ' signoff/pending; then \
			echo "OPEN test-eqcheck-respin: the miss is listed in signoff/pending (respin_negative_proof)"; status=0; fi; \
		exit $$status

# The respin's own proof passed, so its report must fail the same judgement.
test-eqcheck-difference: eqcheck-respin
	! python3 tools/eqcheck_difference.py $(RESPIN_DIR)/eqcheck-respin/report.json

# LAYERS BELOW M1
xor-below-m1: $(RESPIN_DIR)/henc_respin.gds
	$(PYTHON_EXE) scripts/xor_below_m1.py --base $(RESPIN_BASE)/henc_final.gds --changed $< \
		--layer-map $(ASAP7_LAYER_MAP) --threads $(RESPIN_THREADS)

# One spare cell of the respin DEF is moved by one site before streaming, so
# the cell layers must differ.
test-xor-below-m1: $(RESPIN_DIR)/henc_respin.def
	mkdir -p $(RESPIN_DIR)/xor-test
	perl -pe 's/^(\s*- spare_00_invx1_2 \S+ .*PLACED \( )(\d+)/$$1 . ($$2 + 54)/e' $< > $(RESPIN_DIR)/xor-test/moved.def
	! cmp -s $< $(RESPIN_DIR)/xor-test/moved.def
	$(call respin_gds,$(RESPIN_DIR)/xor-test/moved.def,$(RESPIN_DIR)/xor-test/moved.gds,$(RESPIN_DIR)/xor-test/gds.log)
	! $(PYTHON_EXE) scripts/xor_below_m1.py --base $(RESPIN_BASE)/henc_final.gds \
		--changed $(RESPIN_DIR)/xor-test/moved.gds --layer-map $(ASAP7_LAYER_MAP) --threads $(RESPIN_THREADS) \
		> $(RESPIN_DIR)/xor-test/moved.txt
	cat $(RESPIN_DIR)/xor-test/moved.txt
	grep -q '^FAIL' $(RESPIN_DIR)/xor-test/moved.txt

# SPARE CELLS
SPARE_STEPS = --step tie=$(RESPIN_DIR)/henc_tie.def --step sticky=$(RESPIN_DIR)/henc_respin.def

spare-use: $(RESPIN_DIR)/henc_tie.def $(RESPIN_DIR)/henc_respin.def
	python3 scripts/spare_use.py --base $(RESPIN_BASE)/henc_final.def $(SPARE_STEPS) --limit $(SPARE_LIMIT) \
		> $(RESPIN_DIR)/spare_use.txt; status=$$?; cat $(RESPIN_DIR)/spare_use.txt; exit $$status

# The copy renames the tie nets of the spare groups 10 to 19, so every input
# of those groups looks rewired and the sticky step exceeds the limit.
test-spare-use: $(RESPIN_DIR)/henc_tie.def $(RESPIN_DIR)/henc_respin.def
	mkdir -p $(RESPIN_DIR)/spare-test
	sed -E 's/spare_(1[0-9])_tie\b/moved_\1_tie/g' $(RESPIN_DIR)/henc_respin.def > $(RESPIN_DIR)/spare-test/rewired.def
	! python3 scripts/spare_use.py --base $(RESPIN_BASE)/henc_final.def --step tie=$(RESPIN_DIR)/henc_tie.def \
		--step sticky=$(RESPIN_DIR)/spare-test/rewired.def --limit $(SPARE_LIMIT) > $(RESPIN_DIR)/spare-test/use.txt
	cat $(RESPIN_DIR)/spare-test/use.txt
	grep -q '^FAIL sticky' $(RESPIN_DIR)/spare-test/use.txt

spare-map: $(RESPIN_DIR)/henc_respin.def
	python3 scripts/spare_map.py --def $< $(addprefix --lef ,$(ROUTE_LEFS)) --csv $(RESPIN_DIR)/spare_map.csv

# The copy stops before its nets, so no spare cell can be judged.
test-spare-map: $(RESPIN_DIR)/henc_respin.def
	mkdir -p $(RESPIN_DIR)/spare-test
	sed '/^NETS /,$$d' $< > $(RESPIN_DIR)/spare-test/cut.def
	! python3 scripts/spare_map.py --def $(RESPIN_DIR)/spare-test/cut.def $(addprefix --lef ,$(ROUTE_LEFS)) \
		--csv $(RESPIN_DIR)/spare-test/cut.csv > $(RESPIN_DIR)/spare-test/map.txt
	cat $(RESPIN_DIR)/spare-test/map.txt
	grep -q '^FAIL' $(RESPIN_DIR)/spare-test/map.txt
