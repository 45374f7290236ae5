# ECO OF RELEASE 1.1
# Not included by the Makefile since release 1.3, which is laid out from rtl/. These rules, with
# base-rtl, base.gds and base-check of flow_route.mk, run as committed at f9cb0ea (release 1.2).
# Their unit test, eco/test_eco_reroutes.py, runs outside CI: python3 -m unittest discover -s eco
# Release 1.0's routed database (stages 1 to 11, from release 1.0's RTL; eco/m1_satisfied.patch
# holds the fix) takes the M-1 fix as new gates before the 512 satisfied flops of u_sched.
# Stage 13 places and routes them; stage 14 fills; violet_host.gds is the product.
# ROUTED_STAGE and FINAL_STAGE are set in the Makefile.
ECO_DIR = $(FLOW)/eco
ECO_THREADS = $(ROUTE_THREADS)

# The fixed RTL synthesised alone, for the sign-off command's equivalence of the ECO netlist
ECO_SYNTH = build/eco-synth

.PHONY: eco eco-synth gds

eco: $(FLOW)/$(ROUTED_STAGE).odb
gds: $(FLOW)/violet_host.gds route_picture
$(FLOW)/$(ROUTED_STAGE).odb $(FLOW)/$(FINAL_STAGE).odb: FLOW_THREADS = $(ECO_THREADS)

eco-synth:
	$(MAKE) --no-print-directory $(ECO_SYNTH)/1_synth.v FLOW=$(ECO_SYNTH) DESIGN_FILES="$(RTL_FILES)"

# PLAN
# Nets of the routed netlist that the new gates read, found by simulating the fan-in cones.
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

$(ECO_DIR)/base_routed.v: $(FLOW)/11_route_detail.odb flow/write_netlist.tcl
	mkdir -p $(ECO_DIR)
	INPUT_DB=$< OUTPUT_NETLIST=$@ OUTPUT_FUNCTIONAL_NETLIST=$(ECO_DIR)/base_functional.v REMOVE_PORTS="$(SCAN_OUTPUTS)*" \
	$(call run_logged,$(LAYOUT) flow/write_netlist.tcl,$(ECO_DIR)/base_netlist.log)

$(ECO_DIR)/plan.txt: $(ECO_DIR)/base_routed.v scripts/eco_plan.py
	python3 scripts/eco_plan.py $< --liberty $(ECO_LIBERTY) --out $@

# NEW GATES, PLACED AND ROUTED
$(FLOW)/$(ROUTED_STAGE).stamp: $(FLOW)/11_route_detail.odb $(ECO_DIR)/plan.txt FORCE
	@$(STAMP) $@ $(FLOW)/11_route_detail.odb $(FLOW)/11_route_detail.spef $(ECO_DIR)/plan.txt flow/eco.tcl \
		$(ROUTE_HOOKS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) --value "$(ROUTE_THREADS)"

$(FLOW)/$(ROUTED_STAGE).odb $(FLOW)/$(ROUTED_STAGE).spef $(FLOW)/11_route_detail.def &: $(FLOW)/$(ROUTED_STAGE).stamp $(MACRO_VIEWS)
	INPUT_DB=$(FLOW)/11_route_detail.odb INPUT_SPEF=$(FLOW)/11_route_detail.spef PLAN=$(ECO_DIR)/plan.txt \
	START_DEF=$(FLOW)/11_route_detail.def OUTPUT_DB=$(FLOW)/$(ROUTED_STAGE).odb SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	VIEW_DIR=$(VIEW_DIR) ROUTE_THREADS=$(ROUTE_THREADS) REPORT=$(FLOW)/$(ROUTED_STAGE)_report.txt \
	DRC_REPORT=$(FLOW)/$(ROUTED_STAGE)_drc.rpt ANTENNA_REPORT=$(FLOW)/$(ROUTED_STAGE)_antenna.rpt \
	$(call run_logged,$(LAYOUT) flow/eco.tcl,$(FLOW)/$(ROUTED_STAGE).log)
	cat $(FLOW)/$(ROUTED_STAGE)_report.txt

# FILL
$(FLOW)/$(FINAL_STAGE).stamp: $(FLOW)/$(ROUTED_STAGE).odb FORCE
	@$(STAMP) $@ $(FLOW)/$(ROUTED_STAGE).odb flow/fill.tcl $(SETTINGS)

$(FLOW)/$(FINAL_STAGE).odb $(FLOW)/$(FINAL_STAGE).def &: $(FLOW)/$(FINAL_STAGE).stamp
	INPUT_DB=$(FLOW)/$(ROUTED_STAGE).odb OUTPUT_DB=$(FLOW)/$(FINAL_STAGE).odb OUTPUT_DEF=$(FLOW)/$(FINAL_STAGE).def \
	$(call run_logged,$(LAYOUT) flow/fill.tcl,$(FLOW)/$(FINAL_STAGE).log)

# GDS
$(FLOW)/violet_host.gds: $(FLOW)/$(FINAL_STAGE).def scripts/stream_gds.py
	$(call stream_gds,$<,$@,$(FLOW)/gds.log)
