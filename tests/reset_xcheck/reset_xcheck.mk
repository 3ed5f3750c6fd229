BUILD ?= build

ifndef sim_run
include tools/checks.mk
endif

XCHECK_DIR = $(BUILD)/reset-xcheck
XCHECK_BENCH = model/henc_model_pkg.sv tests/reset_xcheck/reset_xcheck_tb.sv
XCHECK_NETLIST ?= $(BUILD)/synth/henc.v
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MACROS = $(sort $(wildcard sim/macros/*.v))
XCHECK_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call xcheck_run,DESIGN_FILES,DIR,OPTIONS) runs the bench on one design and leaves the log and the
# simulator's exit code in DIR.
define xcheck_run
	mkdir -p $(2)
	printf '%s\n' $(1) $(XCHECK_MACROS) $(XCHECK_BENCH) > $(2)/files.f
	$(call sim_run,$(2)/files.f,reset_xcheck_tb,$(2)/sim.log,$(3)); echo $$? > $(2)/exit_code
endef

# $(call xcheck_verdict,DIR) needs the bench's pass line and a clean exit.
define xcheck_verdict
	grep '^XCHECK' $(1)/sim.log || tail -20 $(1)/sim.log
	grep -q '^XCHECK PASS' $(1)/sim.log
	test "$$(cat $(1)/exit_code)" = 0 || { tail -20 $(1)/sim.log; exit 1; }
endef

.PHONY: reset-xcheck-rtl reset-xcheck-synth test-reset-xcheck

reset-xcheck-rtl:
	$(call xcheck_run,$(XCHECK_RTL) $(wildcard sim/cells/*.v),$(XCHECK_DIR)/rtl)
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl)

$(XCHECK_DIR)/cells/complete: scripts/cell_models.sh
	scripts/cell_models.sh $(XCHECK_KIT) $(XCHECK_DIR)/cells

# The kit's own clock-gate model serves the netlist, in place of the one that the RTL uses.
reset-xcheck-synth: $(XCHECK_NETLIST) $(XCHECK_DIR)/cells/complete
	$(call xcheck_run,$(XCHECK_NETLIST) $(XCHECK_DIR)/cells/*.v,$(XCHECK_DIR)/synth,$(SIM_NETLIST_OPTIONS))
	$(call xcheck_verdict,$(XCHECK_DIR)/synth)

# The bad copy of the RTL loses the reset of the out_status register, which must then be reported as
# unknown. A copy that did not change, or a run that stops for any other reason, fails the target.
XCHECK_BAD = $(XCHECK_DIR)/bad

test-reset-xcheck:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD)/rtl/
	sed -i "/out_status <= 1'b0;/d" $(XCHECK_BAD)/rtl/out_fifo.sv
	! cmp -s rtl/out_fifo.sv $(XCHECK_BAD)/rtl/out_fifo.sv
	$(call xcheck_run,$(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(XCHECK_RTL))) $(wildcard sim/cells/*.v),$(XCHECK_BAD))
	grep '^XCHECK' $(XCHECK_BAD)/sim.log || tail -20 $(XCHECK_BAD)/sim.log
	! grep -q '^XCHECK PASS' $(XCHECK_BAD)/sim.log
	grep -q '^XCHECK FAIL unknown control output at clk_.*out_status x' $(XCHECK_BAD)/sim.log
	@echo "reset X check fails on the bad copy as it should"
