SHELL = /bin/bash
.DEFAULT_GOAL := place

# Lint, simulation and bench targets
-include bench.mk
-include ci.mk
-include model.mk
include tools/tools.mk

DESIGN_TOP = violet_host
# NAME=VALUE words of a derivative's design file (derivative.mk); release 1.x has none.
DESIGN_DEFINES =
# The layout flow reads rtl/ as design.json lists it
ifndef DESIGN_FILES
DESIGN_FILES := $(shell python3 scripts/design_list.py files)
endif
# Release 1.0's RTL as committed, for the bench runs that show its known fault (bench.mk)
BASE_COMMIT = 91480f0
BASE_RTL = build/base-rtl
UNIT_MODULES = vh_*
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FUNC_SDC = constraints/func.sdc

FLOW = build/flow
FLOW_THREADS = 8
# The routed and filled layouts that the checks and views read
ROUTED_STAGE = 12_route_eco
FINAL_STAGE = 13_fill
STAMP = python3 scripts/content_stamp.py
SETTINGS = flow/settings.tcl
export FLOW_THREADS

# Runs a stage's command with its log; on failure the log's end is shown.
define run_logged
	$(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

.PHONY: synth floorplan place report check picture early FORCE

synth: $(FLOW)/1_synth.v $(FLOW)/cells_by_unit.txt
floorplan: $(FLOW)/2_floorplan.odb
place: $(FLOW)/7_timing_place.def report
report: $(FLOW)/place_report.txt
picture: $(FLOW)/place.png

# Taken at every call; the stamps below follow the content. A clone without the history
# back to BASE_COMMIT cannot build release 1.0's database.
.PHONY: base-rtl
base-rtl:
	@git -c safe.directory='*' cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
		{ echo "base-rtl: commit $(BASE_COMMIT) (release 1.0) is not in this clone's history"; exit 1; }
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	git -c safe.directory='*' archive $(BASE_COMMIT) rtl | tar -x -C $(BASE_RTL)

# SYNTHESIS
$(FLOW)/1_synth.stamp: $(if $(filter $(BASE_RTL)/%,$(DESIGN_FILES)),base-rtl) FORCE
	@test -n "$(DESIGN_FILES)" || { echo "no RTL: design.json names a missing file"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(FUNC_SDC) $(DESIGN_FILES) \
		--value "$(DESIGN_TOP) $(DESIGN_DEFINES) $(UNIT_MODULES) $(MACROS) $(LIB_DIR)"

$(FLOW)/1_synth.v: $(FLOW)/1_synth.stamp
	LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" DESIGN_TOP=$(DESIGN_TOP) DESIGN_DEFINES="$(DESIGN_DEFINES)" DESIGN_FILES="$(DESIGN_FILES)" \
	UNIT_MODULES="$(UNIT_MODULES)" SDC_FILE=$(FUNC_SDC) SYNTH_NETLIST=$@ SYNTH_CELLS=$(FLOW)/1_synth_cells.txt \
	$(call run_logged,$(SYNTHESIS) tools/synth.tcl,$(FLOW)/1_synth.log)

$(FLOW)/cells_by_unit.txt: $(FLOW)/1_synth.v
	python3 scripts/cells_by_unit.py $< > $@
	cat $@

# FLOORPLAN
$(FLOW)/2_floorplan.stamp: $(FLOW)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOW)/1_synth.v flow/floorplan.tcl flow/pin_plan.txt $(SETTINGS) $(FUNC_SDC)

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	SYNTH_NETLIST=$(FLOW)/1_synth.v SDC_FILE=$(FUNC_SDC) OUTPUT_DB=$@ OUTPUT_DEF=$(FLOW)/2_floorplan.def \
	PIN_ORDER=$(FLOW)/feedthrough_pin_order.txt \
	$(call run_logged,$(LAYOUT) flow/floorplan.tcl,$(FLOW)/2_floorplan.log)

# TAPS, POWER GRID, SCAN FLOPS, PLACEMENT
# Each stage reads the database of the one before.
$(FLOW)/3_tap.stamp: $(FLOW)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW)/2_floorplan.odb flow/tap.tcl $(SETTINGS)

$(FLOW)/3_tap.odb: $(FLOW)/3_tap.stamp
	INPUT_DB=$(FLOW)/2_floorplan.odb OUTPUT_DB=$@ \
	$(call run_logged,$(LAYOUT) flow/tap.tcl,$(FLOW)/3_tap.log)

$(FLOW)/4_pdn.stamp: $(FLOW)/3_tap.odb FORCE
	@$(STAMP) $@ $(FLOW)/3_tap.odb flow/pdn.tcl $(SETTINGS)

$(FLOW)/4_pdn.odb: $(FLOW)/4_pdn.stamp
	INPUT_DB=$(FLOW)/3_tap.odb OUTPUT_DB=$@ \
	$(call run_logged,$(LAYOUT) flow/pdn.tcl,$(FLOW)/4_pdn.log)

$(FLOW)/5_scan_swap.stamp: $(FLOW)/4_pdn.odb FORCE
	@$(STAMP) $@ $(FLOW)/4_pdn.odb flow/scan_swap.tcl $(SETTINGS)

$(FLOW)/5_scan_swap.odb: $(FLOW)/5_scan_swap.stamp
	INPUT_DB=$(FLOW)/4_pdn.odb OUTPUT_DB=$@ \
	$(call run_logged,$(LAYOUT) flow/scan_swap.tcl,$(FLOW)/5_scan_swap.log)

$(FLOW)/6_place.stamp: $(FLOW)/5_scan_swap.odb FORCE
	@$(STAMP) $@ $(FLOW)/5_scan_swap.odb flow/place.tcl $(SETTINGS) $(FUNC_SDC)

$(FLOW)/6_place.odb: $(FLOW)/6_place.stamp
	INPUT_DB=$(FLOW)/5_scan_swap.odb OUTPUT_DB=$@ SDC_FILE=$(FUNC_SDC) \
	$(call run_logged,$(LAYOUT) flow/place.tcl,$(FLOW)/6_place.log)

$(FLOW)/7_timing_place.stamp: $(FLOW)/6_place.odb FORCE
	@$(STAMP) $@ $(FLOW)/6_place.odb flow/timing_place.tcl flow/port_buffers.tcl $(SETTINGS) $(FUNC_SDC)

$(FLOW)/7_timing_place.odb $(FLOW)/7_timing_place.def &: $(FLOW)/7_timing_place.stamp
	INPUT_DB=$(FLOW)/6_place.odb OUTPUT_DB=$(FLOW)/7_timing_place.odb OUTPUT_DEF=$(FLOW)/7_timing_place.def \
	SDC_FILE=$(FUNC_SDC) $(call run_logged,$(LAYOUT) flow/timing_place.tcl,$(FLOW)/7_timing_place.log)

# REPORTS
$(FLOW)/worst_paths.txt: $(FLOW)/7_timing_place.odb flow/report.tcl
	INPUT_DB=$< SDC_FILE=$(FUNC_SDC) REPORT=$@ \
	$(call run_logged,$(LAYOUT) flow/report.tcl,$(FLOW)/report.log)

$(FLOW)/place_report.txt: $(FLOW)/worst_paths.txt $(FLOW)/7_timing_place.def $(FLOW)/1_synth.v
	cat $(FLOW)/worst_paths.txt > $@
	python3 scripts/check_utilisation.py $(FLOW)/7_timing_place.def --report-only >> $@
	python3 scripts/check_vt_mix.py $(FLOW)/7_timing_place.def --report-only >> $@
	cat $@

$(FLOW)/place.png: $(FLOW)/7_timing_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$< PICTURE=$@ \
	$(call run_logged,$(PICTURE) flow/picture.tcl,$(FLOW)/picture.log)

# CHECKS
check: $(FLOW)/2_floorplan.odb $(FLOW)/7_timing_place.def
	python3 -m unittest discover -s tests
	python3 scripts/check_utilisation.py $(FLOW)/7_timing_place.def
	python3 scripts/check_vt_mix.py $(FLOW)/1_synth.v
	python3 scripts/check_vt_mix.py $(FLOW)/7_timing_place.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/2_floorplan.def --placed $(FLOW)/7_timing_place.def \
		--settings $(SETTINGS) --pin-order $(FLOW)/feedthrough_pin_order.txt

# The sign-off command's early checks of the constraints and taps, on the placed design.
early: $(FLOW)/7_timing_place.def
	signoff run signoff/violet_host.toml --early $< --out $(FLOW)/early -j $(FLOW_THREADS)

# WHOLE SIGN-OFF
# The layout to GDS, the project's own checks on it, the hand-off views, then the sign-off
# command on the filled layout. A plain run compares its figures with runs/signoff.csv.
# SIGNOFF_FLAGS=--record writes them there instead, and SIGNOFF_FLAGS=--release applies the
# release bars and compares with the record.
SIGNOFF_THREADS = 8
SIGNOFF_FLAGS =
.PHONY: signoff
signoff: gds
	$(MAKE) xreset xreset-bad flush flush-broken figures scan-paths
	$(MAKE) equiv EQUIV=build/eq-routed EQUIV_STAGE=$(ROUTED_STAGE)
	$(MAKE) handoff
	signoff run signoff/violet_host.toml -D layout=$(FINAL_STAGE) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) \
		--out build/signoff/violet_host

include tools/equiv.mk
include tools/xreset.mk
include flow_route.mk
include handoff.mk
include figures.mk
include drc.mk
include tools/flush.mk
include derivative.mk

FORCE:

# README picture, reduced from the placed design's picture
doc/placement.png: $(FLOW)/place.png
	convert $< -resize 640x -colors 32 $@

# Routed picture for the routing notes
doc/route.png: $(FLOW)/route.png
	convert $< -resize 640x -colors 64 $@

# Congestion map at global route, over the stitched placement's macros
doc/congestion.png: $(FLOW)/10_congestion.rpt $(FLOW)/8_scan_stitch.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $(FLOW)/10_congestion.rpt --def $(FLOW)/8_scan_stitch.def --out $@
