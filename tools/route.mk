BUILD ?= build
THREADS ?= 4
PYTHON_EXE ?= python3

PLACE_DIR ?= $(BUILD)/place
ROUTE_DIR ?= $(BUILD)/route
ROUTE_SDC ?= constraints/henc_func.sdc
ROUTE_SHIFT_SDC ?= constraints/henc_shift.sdc
# A layout SDC of a grade's own sources henc_func.sdc, which then counts among the inputs too.
ROUTE_COMMON = flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(ROUTE_SDC) $(ROUTE_SHIFT_SDC) \
	constraints/henc_common.sdc constraints/henc_grade.sdc $(filter-out $(ROUTE_SDC),constraints/henc_func.sdc)
FINISH_FROM ?= route

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
cfg_list = $(shell sed -n 's/^set $(1) *{\(.*\)}.*/\1/p' flow/henc.cfg)
ROUTE_VT = $(call cfg_list,vt_flavors)
ROUTE_MACROS = $(call cfg_list,macro_cells)
ROUTE_LEFS = $(foreach vt,$(ROUTE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach cell,$(ROUTE_MACROS),$(PLATFORM_DIR)/lef/$(cell).lef)

# $(call route_stage,SCRIPT,LOG[,SDC]): one laypnr session of the back end, with the layout's functional SDC
# or the one given.
define route_stage
	mkdir -p $(ROUTE_DIR)
	THREADS=$(THREADS) PLACE_DIR=$(PLACE_DIR) ROUTE_DIR=$(ROUTE_DIR) FINISH_FROM=$(FINISH_FROM) \
		SDC_FILE=$(or $(3),$(ROUTE_SDC)) SHIFT_SDC_FILE=$(ROUTE_SHIFT_SDC) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		laypnr -exit $(1) > $(ROUTE_DIR)/$(2).log 2>&1 || (tail -30 $(ROUTE_DIR)/$(2).log; exit 1)
endef

# A stage's stamp holds the checksums of its scripts and settings. It is
# rewritten only when one of them changes, so a file that was touched but
# not edited does not start the stage again.
define content_stamp
	@mkdir -p $(ROUTE_DIR)
	@sha256sum $(filter-out route-always,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: route-always cts route finish gds eco picture-route check-vt check-spares test-check-vt test-check-spares

cts: $(ROUTE_DIR)/henc_cts.odb
route: $(ROUTE_DIR)/henc_route.odb
finish: $(ROUTE_DIR)/henc_final.def
gds: $(ROUTE_DIR)/henc_final.gds
picture-route: $(ROUTE_DIR)/henc_route.png $(ROUTE_DIR)/henc_route_small.png $(ROUTE_DIR)/henc_route_density.png \
	$(ROUTE_DIR)/henc_route_gate.png

# CLOCK TREES
$(ROUTE_DIR)/cts.sum: flow/cts.tcl flow/scan.tcl flow/macro_clocks.tcl $(ROUTE_COMMON) route-always
	$(call content_stamp)

# The macro clock pins' slew is read again at TT, which stops the stage over the limit.
$(ROUTE_DIR)/henc_cts.odb: $(PLACE_DIR)/henc_placed.def $(ROUTE_DIR)/cts.sum
	$(call route_stage,flow/cts.tcl,cts)
	@grep -E '^CTS (scan|[0-9]+ (macro|ports)|macro (inputs|clock gate)|.* worst slack)' $(ROUTE_DIR)/cts.log
	$(call route_stage,flow/macro_clocks.tcl,macro_clocks) || { rm -f $@; exit 1; }
	@grep -E '^MACRO CLOCK [0-9]+ pins' $(ROUTE_DIR)/macro_clocks.log

# The same report on the routed database with a sign-off run's TT parasitics; it changes no database.
MACRO_CLOCK_RUN ?= $(BUILD)/signoff/henc
.PHONY: macro-clocks-routed
macro-clocks-routed: export MACRO_CLOCK_DB = $(ROUTE_DIR)/henc_final.odb
macro-clocks-routed: export MACRO_CLOCK_SPEF = $(MACRO_CLOCK_RUN)/parasitics/TT.spef
macro-clocks-routed: $(ROUTE_DIR)/henc_final.odb $(MACRO_CLOCK_RUN)/parasitics/TT.spef
	$(call route_stage,flow/macro_clocks.tcl,macro_clocks_routed)
	@grep -E '^MACRO CLOCK' $(ROUTE_DIR)/macro_clocks_routed.log

# ROUTING
$(ROUTE_DIR)/route.sum: flow/route.tcl $(ROUTE_COMMON) route-always
	$(call content_stamp)

$(ROUTE_DIR)/henc_route.odb: $(ROUTE_DIR)/henc_cts.odb $(ROUTE_DIR)/route.sum
	$(call route_stage,flow/route.tcl,route)
	@grep -E '^ROUTE' $(ROUTE_DIR)/route.log

# ECO
# Run by hand when the routed slack or limits miss. It writes its own
# database, and the final outputs are then made again from it.
$(ROUTE_DIR)/eco.sum: flow/eco.tcl $(ROUTE_COMMON) route-always
	$(call content_stamp,$(ECO_SPEF_DIR))

$(ROUTE_DIR)/henc_eco.odb: $(ROUTE_DIR)/henc_route.odb $(ROUTE_DIR)/eco.sum
	$(call route_stage,flow/eco.tcl,eco)
	@grep -E '^ECO' $(ROUTE_DIR)/eco.log

eco: $(ROUTE_DIR)/henc_eco.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) finish gds FINISH_FROM=eco

# GLOBAL ROUTE REPORT
# Use and overflow by layer of the clock tree stage's database routed globally, and the congestion report, to
# judge a trial before detailed routing.
.PHONY: grt-report
grt-report: $(ROUTE_DIR)/henc_cts.odb flow/grt_report.tcl
	THREADS=$(THREADS) PLACE_DIR=$(PLACE_DIR) ROUTE_DIR=$(ROUTE_DIR) SDC_FILE=$(ROUTE_SDC) \
		GRT_REPORT=$(ROUTE_DIR)/grt_congestion.rpt laypnr -exit flow/grt_report.tcl > $(ROUTE_DIR)/grt.log 2>&1 \
		|| (tail -30 $(ROUTE_DIR)/grt.log; exit 1)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(ROUTE_DIR)/grt.log

# FILL AND FINAL OUTPUTS
$(ROUTE_DIR)/finish.sum: flow/finish.tcl $(ROUTE_COMMON) route-always
	$(call content_stamp,$(FINISH_FROM))

$(ROUTE_DIR)/henc_final.def: $(ROUTE_DIR)/henc_$(FINISH_FROM).odb $(ROUTE_DIR)/finish.sum
	$(call route_stage,flow/finish.tcl,finish)
	@grep -E '^FINISH' $(ROUTE_DIR)/finish.log

# The macros have no layout in the kit, so they stay empty cells in the GDS.
$(ROUTE_DIR)/henc_final.gds: $(ROUTE_DIR)/henc_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --top henc --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(ROUTE_LEFS)) \
		$(foreach vt,$(ROUTE_VT),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty 'fake.*' > $(ROUTE_DIR)/gds.log 2>&1 || (tail -20 $(ROUTE_DIR)/gds.log; rm -f $@; exit 1)
	@grep '^GDS' $(ROUTE_DIR)/gds.log

# The pictures are drawn by OpenROAD, which reads the DEF.
$(ROUTE_DIR)/henc_route.png: $(ROUTE_DIR)/henc_final.def flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_VIEW=layout \
		openroad -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 || (tail -20 $(ROUTE_DIR)/picture.log; exit 1)

# The README's picture, the same view at half the width.
$(ROUTE_DIR)/henc_route_small.png: $(ROUTE_DIR)/henc_final.def flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_VIEW=layout \
		openroad -exit flow/picture.tcl > $(ROUTE_DIR)/picture_small.log 2>&1 \
		|| (tail -20 $(ROUTE_DIR)/picture_small.log; exit 1)

$(ROUTE_DIR)/henc_route_density.png: $(ROUTE_DIR)/henc_final.def flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_VIEW=density \
		openroad -exit flow/picture.tcl > $(ROUTE_DIR)/picture_density.log 2>&1 \
		|| (tail -20 $(ROUTE_DIR)/picture_density.log; exit 1)

# A close-up of the clock gate in front of bank 9's clock pin, beside the pin.
PICTURE_GATE ?= u_hist.g_bank\[9\].u_ram.u_clock_gate.u_icg
$(ROUTE_DIR)/henc_route_gate.png: $(ROUTE_DIR)/henc_final.def flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_VIEW=gate \
		PICTURE_GATE='$(PICTURE_GATE)' openroad -exit flow/picture.tcl > $(ROUTE_DIR)/picture_gate.log 2>&1 \
		|| (tail -20 $(ROUTE_DIR)/picture_gate.log; exit 1)

# ROOM FOR THE RESPIN
# The paths that the respin changes, timed on the tie stage's database with the sign-off run's SS parasitics of
# the base at the grade's period, and the nearest spare group with the cells of each change on the base. They
# read the sign-off's functional SDC, whatever the layout's stages read.
ROOM_SPEF ?= $(BUILD)/signoff/henc/parasitics/SS.spef
ROOM_SDC = constraints/henc_func.sdc

.PHONY: respin-room
respin-room: export ROOM_DB := $(BUILD)/respin/henc_tie.odb
respin-room: export ROOM_SPEF := $(ROOM_SPEF)
respin-room: $(BUILD)/respin/henc_tie.odb $(ROOM_SPEF) $(ROUTE_DIR)/henc_final.def flow/respin_room.tcl \
		flow/respin_reach.tcl
	$(call route_stage,flow/respin_room.tcl,respin_room,$(ROOM_SDC))
	$(call route_stage,flow/respin_reach.tcl,respin_reach,$(ROOM_SDC))
	@grep -h '^ROOM' $(ROUTE_DIR)/respin_room.log $(ROUTE_DIR)/respin_reach.log

# CHECKS
VT_LIMIT = 28
SPARE_ARGS = --share 2 --reach 25 --clock clk_core

check-vt: $(ROUTE_DIR)/henc_final.def
	python3 scripts/check_vt.py --netlist $(ROUTE_DIR)/henc_final.v $(addprefix --lef ,$(ROUTE_LEFS)) \
		--limit $(VT_LIMIT)

check-spares: $(ROUTE_DIR)/henc_final.def
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(ROUTE_LEFS)) $(SPARE_ARGS)

# Every RVT cell of the copy becomes SLVT, and one instance gets a cell that
# no LEF holds. Both copies must fail.
test-check-vt: $(ROUTE_DIR)/henc_final.def
	mkdir -p $(BUILD)/check-vt
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(ROUTE_DIR)/henc_final.v > $(BUILD)/check-vt/slvt.v
	! python3 scripts/check_vt.py --netlist $(BUILD)/check-vt/slvt.v $(addprefix --lef ,$(ROUTE_LEFS)) \
		--limit $(VT_LIMIT) > $(BUILD)/check-vt/slvt.txt
	cat $(BUILD)/check-vt/slvt.txt
	grep -q '^FAIL vt: SLVT' $(BUILD)/check-vt/slvt.txt
	sed -E '0,/^ *BUFx2_ASAP7_75t_R /s//  BUFx2_UNKNOWN /' $(ROUTE_DIR)/henc_final.v > $(BUILD)/check-vt/unknown.v
	! python3 scripts/check_vt.py --netlist $(BUILD)/check-vt/unknown.v $(addprefix --lef ,$(ROUTE_LEFS)) \
		--limit $(VT_LIMIT) > $(BUILD)/check-vt/unknown.txt
	cat $(BUILD)/check-vt/unknown.txt
	grep -q '^FAIL vt: 1 cells are in no LEF' $(BUILD)/check-vt/unknown.txt

# The copy loses the spare groups 10 to 49 under another name, the first
# spare flop loses its clock and the second its scan input. Share, reach,
# clock and chain must all fail.
test-check-spares: $(ROUTE_DIR)/henc_final.def
	mkdir -p $(BUILD)/check-spares
	sed -E -e 's/spare_([1-4][0-9]_)/moved_\1/g' -e 's/ \( spare_00_sdfhx1_0 CLK \)//' \
		-e 's/ \( spare_00_sdfhx1_1 SI \)//' $< > $(BUILD)/check-spares/bad.def
	! python3 scripts/check_spares.py --def $(BUILD)/check-spares/bad.def $(addprefix --lef ,$(ROUTE_LEFS)) \
		$(SPARE_ARGS) > $(BUILD)/check-spares/bad.txt
	cat $(BUILD)/check-spares/bad.txt
	grep -q '^FAIL share' $(BUILD)/check-spares/bad.txt
	grep -q '^FAIL reach' $(BUILD)/check-spares/bad.txt
	grep -q '^FAIL clock' $(BUILD)/check-spares/bad.txt
	grep -q '^FAIL chain' $(BUILD)/check-spares/bad.txt
