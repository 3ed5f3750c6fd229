BUILD ?= build

ifndef timing_run
include tools/checks.mk
endif

# RESET ARC PROBE
# The four-cell copy of the reset-to-handshake path is timed without and with the flops' clear arcs. Without
# them the timer must find no path and the model no arc from rst_n to ready_out, which is the failure that the
# hand-off's view check guards against; with them both must be there.
RESET_ARC_DIR = $(BUILD)/reset-arc
RESET_ARC_SOURCES = tests/reset_arc/reset_path.v tests/reset_arc/reset_path.sdc tests/reset_arc/reset_path.tcl
# $(RESET_ARC_MODEL_READ) LIB prints the model's rst_n-to-ready_out arc with the view check's reader, and fails
# without one.
RESET_ARC_MODEL_READ = python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_handoff_views as views; \
	arc = views.pin_to_output(views.read_liberty(sys.argv[1]), "rst_n", "ready_out", 10.0); \
	print("MODEL", sys.argv[1], "no arc" if arc is None else "arc %.1f to %.1f ps at 10 fF" % arc); \
	sys.exit(0 if arc else 1)'

.PHONY: reset-arc-probe
reset-arc-probe: $(RESET_ARC_SOURCES) scripts/check_handoff_views.py
	rm -rf $(RESET_ARC_DIR)
	mkdir -p $(RESET_ARC_DIR)
	RESET_ARCS=0 RESET_ARC_MODEL=$(RESET_ARC_DIR)/off.lib \
		$(call timing_run,tests/reset_arc/reset_path.tcl,$(RESET_ARC_DIR)/off.log)
	RESET_ARCS=1 RESET_ARC_MODEL=$(RESET_ARC_DIR)/on.lib \
		$(call timing_run,tests/reset_arc/reset_path.tcl,$(RESET_ARC_DIR)/on.log)
	grep '^ARC' $(RESET_ARC_DIR)/off.log $(RESET_ARC_DIR)/on.log
	grep -q '^ARC none' $(RESET_ARC_DIR)/off.log
	grep -q '^ARC [0-9.]* ps, slack +' $(RESET_ARC_DIR)/on.log
	! $(RESET_ARC_MODEL_READ) $(RESET_ARC_DIR)/off.lib
	$(RESET_ARC_MODEL_READ) $(RESET_ARC_DIR)/on.lib
