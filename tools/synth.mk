BUILD ?= build
THREADS ?= 4

SYNTH_TOP ?= henc
SYNTH_DIR = $(BUILD)/synth
SYNTH_SDC = constraints/henc_func.sdc
SYNTH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# One word a line: the sources, then +incdir+ and +define+ entries, as design.json gives them.
define synth_file_list
python3 -c 'import json; d = json.load(open("design.json")); defines = d.get("defines") or []; \
defines = [f"{k}={v}" for k, v in defines.items()] if isinstance(defines, dict) else defines; \
print(*d["files"], *["+incdir+" + i for i in d.get("inc") or []], *["+define+" + x for x in defines], sep="\n")'
endef

.PHONY: synth
synth: $(SYNTH_DIR)/henc.v

$(SYNTH_DIR)/henc.v: tools/synth.tcl design.json $(SYNTH_SOURCES) $(SYNTH_SDC) constraints/henc_common.sdc \
		constraints/henc_grade.sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synth_file_list) > $(SYNTH_DIR)/files.f
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_TOP) $(SYNTH_DIR) $(THREADS) \
		$(SYNTH_DIR)/files.f $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (grep -E '^ERROR' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt
