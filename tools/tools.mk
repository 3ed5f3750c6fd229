# TOOL RECIPES
include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk

# TOOLS ON THE PATH
TOOL_COMMANDS := signoff gatesyn laypnr poppy eqcheck openroad klayout verilator python3

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
