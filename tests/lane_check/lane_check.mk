BUILD ?= build

ifndef sim_run
include tools/checks.mk
endif

# COST-LANE LATENCY CHECK ON A BAD INPUT
# The lane's check that a result is valid 10 cycles after the last capture must fail when the result comes one
# cycle late. late_result.patch delays result_valid by one register in a copy of the lane, and the workload run of
# the testbench on that copy must stop on the lane's assertion.
LANE_CHECK_DIR = $(BUILD)/lane-check

.PHONY: test-lane-check
test-lane-check: tests/lane_check/late_result.patch rtl/cost_lane.sv tb/bench.f
	rm -rf $(LANE_CHECK_DIR)
	mkdir -p $(LANE_CHECK_DIR)
	cp rtl/cost_lane.sv $(LANE_CHECK_DIR)/cost_lane.sv
	patch -N -F0 --no-backup-if-mismatch -r - $(LANE_CHECK_DIR)/cost_lane.sv tests/lane_check/late_result.patch \
		> $(LANE_CHECK_DIR)/patch.log 2>&1 || { cat $(LANE_CHECK_DIR)/patch.log; exit 1; }
	! grep Hunk $(LANE_CHECK_DIR)/patch.log
	sed 's#^rtl/cost_lane.sv$$#$(LANE_CHECK_DIR)/cost_lane.sv#' tb/bench.f > $(LANE_CHECK_DIR)/bench.f
	grep -q '^$(LANE_CHECK_DIR)/cost_lane.sv$$' $(LANE_CHECK_DIR)/bench.f
	$(call sim_run,$(LANE_CHECK_DIR)/bench.f,henc_tb,$(LANE_CHECK_DIR)/late.log,+test=workload +period_ns=1.0); \
		status=$$?; grep -m 1 -i 'cost_lane' $(LANE_CHECK_DIR)/late.log || tail -20 $(LANE_CHECK_DIR)/late.log; \
		test $$status -eq 1
	grep -q -i 'assert.*cost_lane\|cost_lane.*assert' $(LANE_CHECK_DIR)/late.log
