SHIFT_SDC = constraints/shift.sdc
VIEW_DIR = $(FLOW)/views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# The router and the repairs run on 6 threads of the 15 cores, so that other runs keep room.
ROUTE_THREADS = 6
ROUTE_TARGETS = stitch cts groute droute route-eco fill
$(ROUTE_TARGETS): FLOW_THREADS = $(ROUTE_THREADS)

.PHONY: $(ROUTE_TARGETS)

# Tool hooks that the stages source
ROUTE_HOOKS = tools/cts_hook.tcl tools/timing_hook.tcl tools/repair_hook.tcl tools/route_hook.tcl flow/port_buffers.tcl \
	flow/feedthrough_nets.tcl

# A stage whose end checks fail has already written its database; make removes it.
.DELETE_ON_ERROR:

stitch: $(FLOW)/8_scan_stitch.odb
cts: $(FLOW)/9_cts.odb
groute: $(FLOW)/10_route_global.odb
droute: $(FLOW)/11_route_detail.odb
route-eco: $(FLOW)/12_route_eco.odb
fill: $(FLOW)/13_fill.odb
gds: $(FLOW)/violet_host.gds route_picture
route_picture: $(FLOW)/route.png

# SCAN STITCHING
$(FLOW)/8_scan_stitch.stamp: $(FLOW)/7_timing_place.odb FORCE
	@$(STAMP) $@ $(FLOW)/7_timing_place.odb flow/scan_stitch.tcl tools/stitch_hook.tcl tools/repair_hook.tcl $(SETTINGS) $(FUNC_SDC)

$(FLOW)/8_scan_stitch.odb $(FLOW)/8_scan_stitch.def $(FLOW)/scan_chains.txt &: $(FLOW)/8_scan_stitch.stamp
	INPUT_DB=$(FLOW)/7_timing_place.odb OUTPUT_DB=$(FLOW)/8_scan_stitch.odb OUTPUT_DEF=$(FLOW)/8_scan_stitch.def SDC_FILE=$(FUNC_SDC) \
	CHAINS=$(FLOW)/scan_chains.txt REPORT=$(FLOW)/8_scan_stitch_report.txt \
	$(call run_logged,$(LAYOUT) flow/scan_stitch.tcl,$(FLOW)/8_scan_stitch.log)
	cat $(FLOW)/8_scan_stitch_report.txt
	python3 scripts/check_floorplan.py --stitched $(FLOW)/8_scan_stitch.def

# FF VIEWS OF THE MACROS
# The macros have one Liberty view, which serves at SS and FF. The timer reads a library
# once a name, so the FF corner reads a copy whose library is renamed.
MACRO_VIEWS = $(foreach macro,$(MACROS),$(VIEW_DIR)/$(macro)_ff.lib)

$(VIEW_DIR)/%_ff.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(VIEW_DIR)
	sed '0,/^library *( *\([^) ]*\) *)/s//library(\1_ff)/' $< > $@

# CLOCK TREES, SETUP AND HOLD REPAIR
$(FLOW)/9_cts.stamp: $(FLOW)/8_scan_stitch.odb FORCE
	@$(STAMP) $@ $(FLOW)/8_scan_stitch.odb flow/cts.tcl $(ROUTE_HOOKS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)

$(FLOW)/9_cts.odb: $(FLOW)/9_cts.stamp $(MACRO_VIEWS)
	INPUT_DB=$(FLOW)/8_scan_stitch.odb OUTPUT_DB=$@ SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) VIEW_DIR=$(VIEW_DIR) \
	REPORT=$(FLOW)/9_cts_report.txt \
	$(call run_logged,$(LAYOUT) flow/cts.tcl,$(FLOW)/9_cts.log)
	cat $(FLOW)/9_cts_report.txt

# GLOBAL ROUTE
$(FLOW)/10_route_global.stamp: $(FLOW)/9_cts.odb FORCE
	@$(STAMP) $@ $(FLOW)/9_cts.odb flow/route_global.tcl $(ROUTE_HOOKS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)

$(FLOW)/10_route_global.odb: $(FLOW)/10_route_global.stamp $(MACRO_VIEWS)
	INPUT_DB=$(FLOW)/9_cts.odb OUTPUT_DB=$@ SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) VIEW_DIR=$(VIEW_DIR) \
	REPORT=$(FLOW)/10_route_global_report.txt CONGESTION=$(FLOW)/10_congestion.rpt \
	$(call run_logged,$(LAYOUT) flow/route_global.tcl,$(FLOW)/10_route_global.log)
	cat $(FLOW)/10_route_global_report.txt

# DETAILED ROUTE
$(FLOW)/11_route_detail.stamp: $(FLOW)/10_route_global.odb FORCE
	@$(STAMP) $@ $(FLOW)/10_route_global.odb flow/route_detail.tcl $(ROUTE_HOOKS) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) \
		--value "$(ROUTE_THREADS)"

$(FLOW)/11_route_detail.odb: $(FLOW)/11_route_detail.stamp $(MACRO_VIEWS)
	INPUT_DB=$(FLOW)/10_route_global.odb OUTPUT_DB=$@ SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) VIEW_DIR=$(VIEW_DIR) \
	ROUTE_THREADS=$(ROUTE_THREADS) REPORT=$(FLOW)/11_route_detail_report.txt \
	DRC_REPORT=$(FLOW)/11_route_drc.rpt ANTENNA_REPORT=$(FLOW)/11_antenna.rpt \
	$(call run_logged,$(LAYOUT) flow/route_detail.tcl,$(FLOW)/11_route_detail.log)
	cat $(FLOW)/11_route_detail_report.txt

# ECO ON THE ROUTED DATABASE
# Station nets over their slew bound on the routed extraction get stronger inverters, and the
# nets on those cells are routed again.
$(FLOW)/12_route_eco.stamp: $(FLOW)/11_route_detail.odb FORCE
	@$(STAMP) $@ $(FLOW)/11_route_detail.odb $(FLOW)/11_route_detail.spef flow/route_eco.tcl $(ROUTE_HOOKS) $(SETTINGS) \
		$(FUNC_SDC) $(SHIFT_SDC) --value "$(ROUTE_THREADS)"

$(FLOW)/12_route_eco.odb: $(FLOW)/12_route_eco.stamp $(MACRO_VIEWS)
	INPUT_DB=$(FLOW)/11_route_detail.odb INPUT_SPEF=$(FLOW)/11_route_detail.spef OUTPUT_DB=$@ SDC_FILE=$(FUNC_SDC) \
	SHIFT_SDC=$(SHIFT_SDC) VIEW_DIR=$(VIEW_DIR) ROUTE_THREADS=$(ROUTE_THREADS) REPORT=$(FLOW)/12_route_eco_report.txt \
	DRC_REPORT=$(FLOW)/12_route_eco_drc.rpt ANTENNA_REPORT=$(FLOW)/12_antenna.rpt \
	$(call run_logged,$(LAYOUT) flow/route_eco.tcl,$(FLOW)/12_route_eco.log)
	cat $(FLOW)/12_route_eco_report.txt

# FILL
$(FLOW)/13_fill.stamp: $(FLOW)/12_route_eco.odb FORCE
	@$(STAMP) $@ $(FLOW)/12_route_eco.odb flow/fill.tcl $(SETTINGS)

$(FLOW)/13_fill.odb $(FLOW)/13_fill.def &: $(FLOW)/13_fill.stamp
	INPUT_DB=$(FLOW)/12_route_eco.odb OUTPUT_DB=$(FLOW)/13_fill.odb OUTPUT_DEF=$(FLOW)/13_fill.def \
	$(call run_logged,$(LAYOUT) flow/fill.tcl,$(FLOW)/13_fill.log)

# GDS
# Streamed from the DEF, with the cells' layouts as instances; the macros have no layout.
define stream_gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		$(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty 'fake.*' --out $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }
	tail -n 5 $(3)
endef

$(FLOW)/violet_host.gds: $(FLOW)/$(FINAL_STAGE).def scripts/stream_gds.py
	$(call stream_gds,$<,$@,$(FLOW)/gds.log)

# PICTURE OF THE ROUTED LAYOUT
$(FLOW)/route.png: $(FLOW)/$(FINAL_STAGE).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$< PICTURE=$@ \
	$(call run_logged,$(PICTURE) flow/picture.tcl,$(FLOW)/route_picture.log)

# WORST SCAN PATHS
# One corner a session, in the shift mode, on the routed database and its extraction.
SCAN_PATHS_DB = $(FLOW)/$(ROUTED_STAGE).odb
SCAN_PATHS_SPEF = $(FLOW)/$(ROUTED_STAGE).spef
SCAN_PATHS_DIR = $(FLOW)/scan_paths
SCAN_PATHS_THREADS = 4

.PHONY: scan-paths

scan-paths: FLOW_THREADS = $(SCAN_PATHS_THREADS)
scan-paths: $(SCAN_PATHS_DIR)/scan_paths_ss.txt $(SCAN_PATHS_DIR)/scan_paths_ff.txt
	head -n 16 $^

$(SCAN_PATHS_DIR)/scan_paths_%.txt: $(SCAN_PATHS_DB) $(SCAN_PATHS_SPEF) $(SHIFT_SDC) flow/scan_paths.tcl \
		tools/timing_hook.tcl $(SETTINGS)
	@mkdir -p $(SCAN_PATHS_DIR)
	CORNER=$* INPUT_DB=$(SCAN_PATHS_DB) SPEF_FILE=$(SCAN_PATHS_SPEF) SDC_FILE=$(SHIFT_SDC) REPORT=$@ \
	$(call run_logged,$(LAYOUT) flow/scan_paths.tcl,$(SCAN_PATHS_DIR)/scan_paths_$*.log)
