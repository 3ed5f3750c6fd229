BUILD ?= build
THREADS ?= 8

PLACE_DIR = $(BUILD)/place
PLACE_NETLIST ?= $(BUILD)/synth/henc.v
PLACE_SDC ?= constraints/henc_func.sdc
PLACE_SDC_FILES = $(PLACE_SDC) constraints/henc_common.sdc constraints/henc_grade.sdc \
	$(filter-out $(PLACE_SDC),constraints/henc_func.sdc)
FLOW_COMMON = flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS)

# $(call laypnr_stage,SCRIPT,LOG): runs one stage of the layout flow and shows the end of its log on failure.
define laypnr_stage
	THREADS=$(THREADS) PLACE_DIR=$(PLACE_DIR) NETLIST=$(PLACE_NETLIST) SDC_FILE=$(PLACE_SDC) \
		laypnr -exit $(1) > $(PLACE_DIR)/$(2).log 2>&1 || (tail -30 $(PLACE_DIR)/$(2).log; exit 1)
endef

.PHONY: floorplan place picture check-floorplan test-check-floorplan

floorplan: $(PLACE_DIR)/henc_floorplan.odb

place: $(PLACE_DIR)/henc_placed.def

picture: $(PLACE_DIR)/henc_place.png $(PLACE_DIR)/henc_place_density.png

$(PLACE_DIR)/henc_floorplan.odb: $(PLACE_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(PLACE_DIR)
	$(call laypnr_stage,flow/floorplan.tcl,floorplan)
	grep '^FLOORPLAN' $(PLACE_DIR)/floorplan.log

$(PLACE_DIR)/henc_grid.odb: $(PLACE_DIR)/henc_floorplan.odb flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
	$(call laypnr_stage,flow/pdn.tcl,grid)
	grep '^SCAN' $(PLACE_DIR)/grid.log

$(PLACE_DIR)/henc_place.odb: $(PLACE_DIR)/henc_grid.odb flow/place.tcl flow/checks.tcl $(PLACE_SDC_FILES) \
		$(FLOW_COMMON)
	$(call laypnr_stage,flow/place.tcl,place)

$(PLACE_DIR)/henc_placed.def: $(PLACE_DIR)/henc_place.odb flow/stitch.tcl flow/scan.tcl flow/spares.tcl \
		flow/checks.tcl $(PLACE_SDC_FILES) $(FLOW_COMMON)
	$(call laypnr_stage,flow/stitch.tcl,stitched)
	grep -E '^(SPARES|PLACED)' $(PLACE_DIR)/stitched.log

# The pictures are drawn by OpenROAD, which reads the DEF.
$(PLACE_DIR)/henc_place.png: $(PLACE_DIR)/henc_placed.def flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_VIEW=layout \
		openroad -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || (tail -20 $(PLACE_DIR)/picture.log; exit 1)

$(PLACE_DIR)/henc_place_density.png: $(PLACE_DIR)/henc_placed.def flow/picture.tcl flow/settings.tcl $(LAYOUT_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_VIEW=density \
		openroad -exit flow/picture.tcl > $(PLACE_DIR)/picture_density.log 2>&1 \
		|| (tail -20 $(PLACE_DIR)/picture_density.log; exit 1)

check-floorplan: $(PLACE_DIR)/henc_placed.def
	python3 scripts/check_floorplan.py $(addprefix --settings ,$(LAYOUT_SETTINGS)) \
		--floorplan $(PLACE_DIR)/henc_floorplan.def --placed $(PLACE_DIR)/henc_placed.def

# The bad layout turns the first histogram bank, drops the keep-out's M3 blockage and moves clk_core to the
# south edge. The check must fail on exactly those three targets.
test-check-floorplan: $(PLACE_DIR)/henc_placed.def
	mkdir -p $(BUILD)/check-floorplan
	sed -E -e '/g_bank\\\[0\\\]\.u_ram\.u_macro /s/\) FN ;/) N ;/' \
		-e '/- LAYER M3 \+ EXCEPTPGNET/d' \
		-e '/- clk_core \+ NET/,/PLACED/s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 50000 42 )/' \
		$< > $(BUILD)/check-floorplan/bad.def
	! python3 scripts/check_floorplan.py $(addprefix --settings ,$(LAYOUT_SETTINGS)) --floorplan $(PLACE_DIR)/henc_floorplan.def \
		--placed $(BUILD)/check-floorplan/bad.def > $(BUILD)/check-floorplan/bad.txt
	cat $(BUILD)/check-floorplan/bad.txt
	test "$$(grep -c '^FAIL' $(BUILD)/check-floorplan/bad.txt)" -eq 3
	grep -q '^FAIL keep-out' $(BUILD)/check-floorplan/bad.txt
	grep -q '^FAIL pin sides' $(BUILD)/check-floorplan/bad.txt
	grep -q '^FAIL macro orientation' $(BUILD)/check-floorplan/bad.txt
