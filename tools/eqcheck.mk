EQCHECK_WALL ?= 3600
EQCHECK_RESET_CYCLES ?= 4

# $(call eqcheck_run,NETLIST,FOLDER,STAGES): proves NETLIST equal to the RTL of design.json in FOLDER.
# A target that sets EQCHECK_RESET to a map of pins and values has the proof start from that reset, held for
# EQCHECK_RESET_CYCLES ticks. Without it every power-up state of the netlist is covered.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level down. Where the RTL leaves a value open (an x, or a read past the end of an array), an x
# of the reference may take any value, as the synthesis reference notes ask.
define eqcheck_run
	rm -rf $(2)
	mkdir -p $(2)/in
	sed 's/^+incdir+/-I /; s/^+define+/-D /' $(SYNTH_DIR)/files.f > $(2)/in/files.f
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
		--remove-port scan_out --findings $(2)/in/ref.found -o $(2)/in/ref.v -f $(2)/in/files.f > $(2)/ref.log 2>&1
	perl -0pe 's{(module\s+$(SYNTH_TOP)\s*\()([^;]*?)(\)\s*;)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}e; \
		s{^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)}{$$1wire$$2}m' $(1) > $(2)/in/net.v
	grep -q 'wire *\[15:0\] *scan_out *;' $(2)/in/net.v
	cp -r $(3) $(2)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.found; then echo dont_care; else echo free; fi > $(2)/golden_x
	grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(2)/in/ref.found || true
	sed -e 's/@TOP@/$(SYNTH_TOP)/g' -e 's/@THREADS@/$(THREADS)/' -e 's/@WALL@/$(EQCHECK_WALL)/' \
		-e "s/@GOLDEN_X@/$$(cat $(2)/golden_x)/" \
		-e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, | sed 's/,/, /g')|" \
		tools/eqcheck-job.yaml.in > $(2)/job.yaml
	$(if $(EQCHECK_RESET),printf 'reset: %s\nreset_cycles: %s\n' '$(EQCHECK_RESET)' $(EQCHECK_RESET_CYCLES) >> $(2)/job.yaml)
	cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

.PHONY: eqcheck-synth
eqcheck-synth: $(SYNTH_DIR)/henc.v
	$(call eqcheck_run,$(SYNTH_DIR)/henc.v,$(BUILD)/eqcheck/synth,$(SYNTH_DIR)/stages)

.PHONY: eqcheck-place
eqcheck-place: $(BUILD)/place/henc_placed.v
	$(call eqcheck_run,$<,$(BUILD)/eqcheck/place,$(SYNTH_DIR)/stages)
