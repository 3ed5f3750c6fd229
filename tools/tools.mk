# TOOL RECIPES
include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
include tools/route.mk

# TOOLS ON THE PATH
TOOL_COMMANDS := signoff gatesyn laypnr poppy eqcheck openroad klayout verilator python3 patch

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# TOPLEVEL BENCH IN FOUR STATES
include tools/checks.mk

BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-4state
bench-4state:
	mkdir -p $(BUILD)/bench-4state
	for run in $(BENCH_RUNS); do \
		log=$(BUILD)/bench-4state/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		$(call sim_run,tb/bench.f,henc_tb,$$log,$$(echo $$run | tr ',' ' ') +period_ns=1.0); \
		tail -1 $$log | grep -qx 'BENCH PASS' || { echo "FAIL $$run"; tail -3 $$log; exit 1; }; \
		echo "PASS $$run"; \
	done
