BUILD ?= build
MODEL_DIR = $(BUILD)/model
MODEL_SOURCES = model/henc_model_pkg.sv model/case_runner.sv
MODEL_CASES = $(sort $(wildcard tests/cases/*.txt))

.PHONY: model-cases
model-cases: $(MODEL_DIR)/obj/case_runner
	@test -n "$(MODEL_CASES)" || { echo "no case in tests/cases"; exit 1; }
	@for case in $(MODEL_CASES); do \
		log=$(MODEL_DIR)/$$(basename $$case .txt).log; \
		$(MODEL_DIR)/obj/case_runner +case=$$case > $$log 2>&1 || { cat $$log; exit 1; }; \
		grep -q "^CASE PASS" $$log || { cat $$log; exit 1; }; \
		grep "^CASE PASS" $$log; \
	done

$(MODEL_DIR)/obj/case_runner: $(MODEL_SOURCES)
	rm -rf $(MODEL_DIR)/obj
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Mdir $(MODEL_DIR)/obj --top-module case_runner \
		$(MODEL_SOURCES) -o case_runner > $(MODEL_DIR)/build.log 2>&1 || { tail -20 $(MODEL_DIR)/build.log; exit 1; }
