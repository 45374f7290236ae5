# EQUIVALENCE
# eqcheck proves a layout netlist equal to the RTL in functional mode (scan_en held at 0).
# CI takes the placed netlist against rtl/. make signoff takes the routed netlist (the Makefile's
# signoff target).
# It refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder of EQUIV and reads everything from EQUIV/in.
EQUIV = build/eq
EQUIV_STAGE = 7_timing_place
EQUIV_INPUTS = $(EQUIV)/in
EQUIVALENCE = eqcheck
REFERENCE = gatesyn ref
SCAN_OUTPUTS = scan_out

# The libraries of the layout stages, and the clock gate's and macros' for the reference.
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
REFERENCE_LIBERTY = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

.PHONY: equiv

# Layout netlist, and a copy without the scan outputs and taps
$(FLOW)/$(EQUIV_STAGE).v $(EQUIV_INPUTS)/netlist.v &: $(FLOW)/$(EQUIV_STAGE).odb flow/write_netlist.tcl
	mkdir -p $(EQUIV_INPUTS)
	INPUT_DB=$< OUTPUT_NETLIST=$(FLOW)/$(EQUIV_STAGE).v OUTPUT_FUNCTIONAL_NETLIST=$(EQUIV_INPUTS)/netlist.v \
	REMOVE_PORTS="$(SCAN_OUTPUTS)*" $(call run_logged,$(LAYOUT) flow/write_netlist.tcl,$(EQUIV)/write_netlist.log)

# Reference from the RTL that synthesis read, unless EQUIV_RTL names other files
EQUIV_RTL = $(DESIGN_FILES)

$(EQUIV_INPUTS)/reference.v: $(FLOW)/1_synth.stamp
	mkdir -p $(EQUIV_INPUTS)
	$(call run_logged,$(REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(REFERENCE_LIBERTY)) \
		--remove-port $(SCAN_OUTPUTS) --findings $(EQUIV)/findings.txt -o $@ $(EQUIV_RTL),$(EQUIV)/reference.log)

# Stages of synthesis, which guide the search
EQUIV_SYNTH = $(FLOW)/1_synth

$(EQUIV_INPUTS)/stages/ladder.txt: $(EQUIV_SYNTH).v
	rm -rf $(EQUIV_INPUTS)/stages
	mkdir -p $(EQUIV_INPUTS)
	cp -r $(EQUIV_SYNTH)_stages $(EQUIV_INPUTS)/stages

$(EQUIV)/job.yaml: tools/equiv.yaml tools/equiv_job.py design.json $(EQUIV_INPUTS)/reference.v
	python3 tools/equiv_job.py tools/equiv.yaml --design design.json --liberty $(EQUIV_LIBERTY) \
		--findings $(EQUIV)/findings.txt --out $@

# Only exit 0 passes; 2 (no answer) fails like 1.
equiv: $(EQUIV)/job.yaml $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/netlist.v $(EQUIV_INPUTS)/stages/ladder.txt
	@rm -f $(EQUIV)/report.json $(EQUIV)/eqcheck.log
	@start=$$(date +%s); \
	cd "$$(realpath $(EQUIV))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h "Verdict" run.log; \
	echo "equivalence: exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -n 40 run.log; exit 1; }
