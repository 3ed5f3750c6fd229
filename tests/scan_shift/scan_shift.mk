BUILD ?= build

ifndef sim_run
include tools/checks.mk
endif

SCAN_DIR = $(BUILD)/scan-shift
SCAN_LAYOUT ?= $(BUILD)/place/henc_placed.def
SCAN_NETLIST ?= $(BUILD)/place/henc_placed.v
SCAN_CHAIN_REPORT ?= $(BUILD)/place/henc_chains.txt
SCAN_FINAL_LAYOUT ?= $(BUILD)/route/henc_final.def
SCAN_FINAL_NETLIST ?= $(BUILD)/route/henc_final.v
SCAN_BENCH = tests/scan_shift/scan_shift_tb.sv
SCAN_MACROS = $(sort $(wildcard sim/macros/*.v))
SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call scan_shift_run,NETLIST,DIR) traces the chains of one netlist, shifts the patterns through them
# and leaves the outputs in DIR/observed.txt. A run that ends without its closing line fails.
define scan_shift_run
	mkdir -p $(2)
	python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(SCAN_CHAIN_REPORT) --out $(2)
	printf '%s\n' $(1) $(SCAN_DIR)/cells/*.v $(SCAN_MACROS) $(2)/scan_gate_probe.sv $(SCAN_BENCH) > $(2)/files.f
	$(call sim_run,$(2)/files.f,scan_shift_tb,$(2)/sim.log,$(SIM_NETLIST_OPTIONS) +patterns=$(2)/patterns.txt \
		+observed=$(2)/observed.txt +pins=$(2)/pins.txt +cycles=$$(cat $(2)/cycles.txt)) \
		|| { tail -20 $(2)/sim.log; exit 1; }
	grep '^SHIFT' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
endef

# $(call scan_shift_check,DIR) compares what came out with what went in and prints the chain table.
define scan_shift_check
	python3 scripts/scan_shift.py check --out $(1) --observed $(1)/observed.txt > $(1)/report.txt; \
		status=$$?; cat $(1)/report.txt; exit $$status
endef

.PHONY: scan-shift scan-shift-final test-scan-shift test-scan-gate

$(SCAN_DIR)/cells/complete: scripts/cell_models.sh
	scripts/cell_models.sh $(SCAN_KIT) $(SCAN_DIR)/cells

scan-shift: $(SCAN_LAYOUT) $(SCAN_DIR)/cells/complete
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/placed)
	$(call scan_shift_check,$(SCAN_DIR)/placed)

scan-shift-final: $(SCAN_FINAL_LAYOUT) $(SCAN_DIR)/cells/complete
	$(call scan_shift_run,$(SCAN_FINAL_NETLIST),$(SCAN_DIR)/final)
	$(call scan_shift_check,$(SCAN_DIR)/final)

# Two bad copies of the placed netlist, one with a scan input of chain 3 tied low and one with two of its
# scan inputs exchanged. The shift itself must fail on chain 3 in both, whatever the trace finds.
test-scan-shift: $(SCAN_LAYOUT) $(SCAN_DIR)/cells/complete
	for kind in break swap; do \
		mkdir -p $(SCAN_DIR)/bad-$$kind && \
		python3 scripts/scan_shift.py mutate --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_REPORT) \
			--kind $$kind --chain 3 --out $(SCAN_DIR)/bad-$$kind/henc.v || exit 1; \
	done
	$(call scan_shift_run,$(SCAN_DIR)/bad-break/henc.v,$(SCAN_DIR)/bad-break)
	$(call scan_shift_run,$(SCAN_DIR)/bad-swap/henc.v,$(SCAN_DIR)/bad-swap)
	for kind in break swap; do \
		report=$(SCAN_DIR)/bad-$$kind/report.txt; \
		python3 scripts/scan_shift.py check --out $(SCAN_DIR)/bad-$$kind \
			--observed $(SCAN_DIR)/bad-$$kind/observed.txt > $$report && { cat $$report; exit 1; }; \
		grep '^FAIL shift chain 3:' $$report || { cat $$report; exit 1; }; \
		grep -q '^SCAN SHIFT FAIL' $$report || exit 1; \
		test "$$(grep -c '^FAIL shift' $$report)" = 1 || { cat $$report; exit 1; }; \
	done
	@echo "scan shift check fails on both bad netlists as it should"

# A copy of the placed netlist with the test enable (SE) of the gate in front of the first gated macro clock
# pin tied low. With scan_en high and the gates' enables held low, that pin alone must fail, by name, and
# every chain must still shift.
test-scan-gate: $(SCAN_LAYOUT) $(SCAN_DIR)/cells/complete
	mkdir -p $(SCAN_DIR)/bad-gate
	python3 scripts/scan_shift.py mutate --netlist $(SCAN_NETLIST) --kind gate --out $(SCAN_DIR)/bad-gate/henc.v
	$(call scan_shift_run,$(SCAN_DIR)/bad-gate/henc.v,$(SCAN_DIR)/bad-gate)
	report=$(SCAN_DIR)/bad-gate/report.txt; pin=$$(cat $(SCAN_DIR)/bad-gate/henc.pin); \
	python3 scripts/scan_shift.py check --out $(SCAN_DIR)/bad-gate \
		--observed $(SCAN_DIR)/bad-gate/observed.txt > $$report && { cat $$report; exit 1; }; \
	grep -F "FAIL gate $$pin (gate " $$report || { cat $$report; exit 1; }; \
	grep -q '^SCAN SHIFT FAIL' $$report || exit 1; \
	test "$$(grep -c '^FAIL' $$report)" = 1 || { cat $$report; exit 1; }
	@echo "macro clock pin check fails on the netlist with one gate's test enable tied low, as it should"
