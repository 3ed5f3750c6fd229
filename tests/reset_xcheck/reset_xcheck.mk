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

# CLOCK GATE BINDINGS
# The bench's gate checker is bound to the RTL's clock_gate module, and on a netlist to every ICG cell that the
# kit's models define, so no gate is named by hand.
XCHECK_GATE_PINS_rtl = .clk(clk), .enable(enable), .test_enable(test_enable)
XCHECK_GATE_PINS_netlist = .clk(CLK), .enable(ENA), .test_enable(SE)
XCHECK_ICG_CELLS = $$(sed -n 's/^module \(ICG[A-Za-z0-9_]*\).*/\1/p' $(XCHECK_DIR)/cells/*.v | sort -u)

# $(call xcheck_bind,MODULES,PINS,DIR) writes DIR/gate_bind.sv, which must bind at least one module.
define xcheck_bind
	mkdir -p $(3)
	for module in $(1); do \
		echo "bind $$module reset_xcheck_gate u_xcheck_gate ($(2));"; \
	done > $(3)/gate_bind.sv
	grep -q '^bind ' $(3)/gate_bind.sv
endef

# $(call xcheck_run,DESIGN_FILES,DIR,OPTIONS) runs the bench with the bindings of xcheck_bind on one design and
# leaves the log and the simulator's exit code in DIR.
define xcheck_run
	mkdir -p $(2)
	printf '%s\n' $(1) $(XCHECK_MACROS) $(XCHECK_BENCH) $(2)/gate_bind.sv > $(2)/files.f
	$(call sim_run,$(2)/files.f,reset_xcheck_tb,$(2)/sim.log,$(3)); echo $$? > $(2)/exit_code
endef

# $(call xcheck_verdict,DIR) needs the bench's pass line, a clean exit and at least one gate checked.
define xcheck_verdict
	grep '^XCHECK' $(1)/sim.log || tail -20 $(1)/sim.log
	grep -q '^XCHECK PASS' $(1)/sim.log
	test "$$(cat $(1)/exit_code)" = 0 || { tail -20 $(1)/sim.log; exit 1; }
	grep -q '^XCHECK [1-9][0-9]* clock gates, enables known at [1-9][0-9]* gate edges' $(1)/sim.log
endef

.PHONY: reset-xcheck-rtl reset-xcheck-synth test-reset-xcheck test-reset-xcheck-gate

reset-xcheck-rtl:
	$(call xcheck_bind,clock_gate,$(XCHECK_GATE_PINS_rtl),$(XCHECK_DIR)/rtl)
	$(call xcheck_run,$(XCHECK_RTL) $(wildcard sim/cells/*.v),$(XCHECK_DIR)/rtl)
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl)

$(XCHECK_DIR)/cells/complete: scripts/cell_models.sh
	scripts/cell_models.sh $(XCHECK_KIT) $(XCHECK_DIR)/cells

# The kit's own clock-gate model serves the netlist, in place of the one that the RTL uses. Every ICG instance
# of the netlist must have been checked.
reset-xcheck-synth: $(XCHECK_NETLIST) $(XCHECK_DIR)/cells/complete
	$(call xcheck_bind,$(XCHECK_ICG_CELLS),$(XCHECK_GATE_PINS_netlist),$(XCHECK_DIR)/synth)
	$(call xcheck_run,$(XCHECK_NETLIST) $(XCHECK_DIR)/cells/*.v,$(XCHECK_DIR)/synth,$(SIM_NETLIST_OPTIONS))
	$(call xcheck_verdict,$(XCHECK_DIR)/synth)
	@checked=$$(sed -n 's/^XCHECK \([0-9]*\) clock gates,.*/\1/p' $(XCHECK_DIR)/synth/sim.log); \
		found=$$(grep -cE '^ *ICG[A-Za-z0-9_]* ' $(XCHECK_NETLIST)); \
		if [ "$$checked" = "$$found" ]; then echo "XCHECK all $$found ICG instances of the netlist checked"; \
		else echo "XCHECK FAIL $$checked clock gates checked, the netlist has $$found ICG instances"; exit 1; fi

# The bad copy of the RTL loses the reset of the out_status register, which must then be reported as
# unknown. A copy that did not change, or a run that stops for any other reason, fails the target.
XCHECK_BAD = $(XCHECK_DIR)/bad

test-reset-xcheck:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD)/rtl/
	sed -i "/out_status <= 1'b0;/d" $(XCHECK_BAD)/rtl/out_fifo.sv
	! cmp -s rtl/out_fifo.sv $(XCHECK_BAD)/rtl/out_fifo.sv
	$(call xcheck_bind,clock_gate,$(XCHECK_GATE_PINS_rtl),$(XCHECK_BAD))
	$(call xcheck_run,$(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(XCHECK_RTL))) $(wildcard sim/cells/*.v),$(XCHECK_BAD))
	grep '^XCHECK' $(XCHECK_BAD)/sim.log || tail -20 $(XCHECK_BAD)/sim.log
	! grep -q '^XCHECK PASS' $(XCHECK_BAD)/sim.log
	grep -q '^XCHECK FAIL unknown control output at clk_.*out_status x' $(XCHECK_BAD)/sim.log
	@echo "reset X check fails on the bad copy as it should"

# The second bad copy loses the reset of tree_build's table_write, which both code table banks take into their
# enables while their valid flags are low. The run must stop on one of those two gates and on nothing else.
XCHECK_GATE_BAD = $(XCHECK_DIR)/bad-gate
XCHECK_GATE_BAD_FILES = $(addprefix $(XCHECK_GATE_BAD)/rtl/,$(notdir $(XCHECK_RTL))) $(wildcard sim/cells/*.v)

test-reset-xcheck-gate:
	rm -rf $(XCHECK_GATE_BAD)
	mkdir -p $(XCHECK_GATE_BAD)/rtl
	cp $(XCHECK_RTL) $(XCHECK_GATE_BAD)/rtl/
	sed -i "s/^\( *\)table_write <= 1'b0;$$/\1;/" $(XCHECK_GATE_BAD)/rtl/tree_build.sv
	! cmp -s rtl/tree_build.sv $(XCHECK_GATE_BAD)/rtl/tree_build.sv
	$(call xcheck_bind,clock_gate,$(XCHECK_GATE_PINS_rtl),$(XCHECK_GATE_BAD))
	$(call xcheck_run,$(XCHECK_GATE_BAD_FILES),$(XCHECK_GATE_BAD))
	grep '^XCHECK' $(XCHECK_GATE_BAD)/sim.log || tail -20 $(XCHECK_GATE_BAD)/sim.log
	! grep -q '^XCHECK PASS' $(XCHECK_GATE_BAD)/sim.log
	test "$$(grep -c '^XCHECK FAIL' $(XCHECK_GATE_BAD)/sim.log)" = 1
	grep -q '^XCHECK FAIL unknown clock gate enable at u_code\.u_bank[01]\.u_clock_gate: enable x ' \
		$(XCHECK_GATE_BAD)/sim.log
	@echo "reset X check reports the code table's clock gate on the bad copy as it should"
