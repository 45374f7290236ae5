# LAYOUT OF THE DERIVATIVE violet_host8
# Two floorplan arrangements (DR-13), each in a folder of its own: A, release 1.x's, in
# build/v8a/flow, and B, scheduler-centred, in build/v8b/flow. Both start from the synthesised
# netlist in $(V8_FLOW), and run release 1.x's stages from taps to global route, with two of the
# derivative's own: the floorplan (flow/v8_floorplan.tcl with flow/v8_settings.tcl) and the
# timing-driven placement, which ends with a setup repair (flow/v8_timing_place.tcl).
# Every stage runs at V8_THREADS, pinned, so that two arrangements can run side by side.
V8_THREADS = 4
V8_SETTINGS = flow/v8_settings.tcl
V8_LAYOUT = $(LAYOUT_COMMAND) $(V8_THREADS)
V8_PICTURE = openroad -exit -no_splash -threads $(V8_THREADS)
V8_HOOKS = $(ROUTE_HOOKS)

.PHONY: v8a-place v8b-place v8a-check v8b-check v8a-groute v8b-groute v8a-figures v8b-figures
.SECONDARY:

# One arrangement's stages: $(1) is its letter in lower case, $(2) in upper case, $(3) the side
# that the runlist's pins face.
define v8_stages
V8$(2)_FLOW = build/v8$(1)/flow

v8$(1)-place: $$(V8$(2)_FLOW)/7_timing_place.def $$(V8$(2)_FLOW)/place_report.txt
v8$(1)-groute: $$(V8$(2)_FLOW)/10_route_global.odb

# The floorplan check on the placed design, with the derivative's SLOTS and settings
v8$(1)-check: $$(V8$(2)_FLOW)/2_floorplan.def $$(V8$(2)_FLOW)/7_timing_place.def
	python3 scripts/check_floorplan.py --floorplan $$(V8$(2)_FLOW)/2_floorplan.def --placed $$(V8$(2)_FLOW)/7_timing_place.def \
		--settings $$(SETTINGS) --settings $$(V8_SETTINGS) --design $$(V8_DESIGN) --runlist-pins $(3) \
		--pin-order $$(V8$(2)_FLOW)/feedthrough_pin_order.txt

# FLOORPLAN
$$(V8$(2)_FLOW)/2_floorplan.stamp: v8-synth FORCE
	@$$(STAMP) $$@ $$(V8_FLOW)/1_synth.v flow/v8_floorplan.tcl $$(V8_SETTINGS) $$(SETTINGS) $$(FUNC_SDC) \
		--value "$$(V8_TOP) $(2)"

$$(V8$(2)_FLOW)/2_floorplan.odb: $$(V8$(2)_FLOW)/2_floorplan.stamp
	SYNTH_NETLIST=$$(V8_FLOW)/1_synth.v SDC_FILE=$$(FUNC_SDC) DESIGN_TOP=$$(V8_TOP) ARRANGEMENT=$(2) \
	OUTPUT_DB=$$@ OUTPUT_DEF=$$(V8$(2)_FLOW)/2_floorplan.def PIN_ORDER=$$(V8$(2)_FLOW)/feedthrough_pin_order.txt \
	$$(call run_logged,$$(V8_LAYOUT) flow/v8_floorplan.tcl,$$(V8$(2)_FLOW)/2_floorplan.log)

# TAPS, POWER GRID, SCAN FLOPS, PLACEMENT: release 1.x's stages, then the derivative's
# timing-driven placement
$$(V8$(2)_FLOW)/3_tap.stamp: $$(V8$(2)_FLOW)/2_floorplan.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/2_floorplan.odb flow/tap.tcl $$(SETTINGS)

$$(V8$(2)_FLOW)/3_tap.odb: $$(V8$(2)_FLOW)/3_tap.stamp
	INPUT_DB=$$(V8$(2)_FLOW)/2_floorplan.odb OUTPUT_DB=$$@ \
	$$(call run_logged,$$(V8_LAYOUT) flow/tap.tcl,$$(V8$(2)_FLOW)/3_tap.log)

$$(V8$(2)_FLOW)/4_pdn.stamp: $$(V8$(2)_FLOW)/3_tap.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/3_tap.odb flow/pdn.tcl $$(SETTINGS)

$$(V8$(2)_FLOW)/4_pdn.odb: $$(V8$(2)_FLOW)/4_pdn.stamp
	INPUT_DB=$$(V8$(2)_FLOW)/3_tap.odb OUTPUT_DB=$$@ \
	$$(call run_logged,$$(V8_LAYOUT) flow/pdn.tcl,$$(V8$(2)_FLOW)/4_pdn.log)

$$(V8$(2)_FLOW)/5_scan_swap.stamp: $$(V8$(2)_FLOW)/4_pdn.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/4_pdn.odb flow/scan_swap.tcl $$(SETTINGS)

$$(V8$(2)_FLOW)/5_scan_swap.odb: $$(V8$(2)_FLOW)/5_scan_swap.stamp
	INPUT_DB=$$(V8$(2)_FLOW)/4_pdn.odb OUTPUT_DB=$$@ \
	$$(call run_logged,$$(V8_LAYOUT) flow/scan_swap.tcl,$$(V8$(2)_FLOW)/5_scan_swap.log)

$$(V8$(2)_FLOW)/6_place.stamp: $$(V8$(2)_FLOW)/5_scan_swap.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/5_scan_swap.odb flow/place.tcl $$(SETTINGS) $$(FUNC_SDC)

$$(V8$(2)_FLOW)/6_place.odb: $$(V8$(2)_FLOW)/6_place.stamp
	INPUT_DB=$$(V8$(2)_FLOW)/5_scan_swap.odb OUTPUT_DB=$$@ SDC_FILE=$$(FUNC_SDC) \
	$$(call run_logged,$$(V8_LAYOUT) flow/place.tcl,$$(V8$(2)_FLOW)/6_place.log)

$$(V8$(2)_FLOW)/7_timing_place.stamp: $$(V8$(2)_FLOW)/6_place.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/6_place.odb flow/v8_timing_place.tcl flow/port_buffers.tcl $$(SETTINGS) $$(V8_SETTINGS) $$(FUNC_SDC)

$$(V8$(2)_FLOW)/7_timing_place.odb $$(V8$(2)_FLOW)/7_timing_place.def &: $$(V8$(2)_FLOW)/7_timing_place.stamp
	INPUT_DB=$$(V8$(2)_FLOW)/6_place.odb OUTPUT_DB=$$(V8$(2)_FLOW)/7_timing_place.odb \
	OUTPUT_DEF=$$(V8$(2)_FLOW)/7_timing_place.def SDC_FILE=$$(FUNC_SDC) \
	$$(call run_logged,$$(V8_LAYOUT) flow/v8_timing_place.tcl,$$(V8$(2)_FLOW)/7_timing_place.log)

# REPORT AND PICTURE OF THE PLACEMENT
$$(V8$(2)_FLOW)/worst_paths.txt: $$(V8$(2)_FLOW)/7_timing_place.odb flow/report.tcl
	INPUT_DB=$$< SDC_FILE=$$(FUNC_SDC) REPORT=$$@ \
	$$(call run_logged,$$(V8_LAYOUT) flow/report.tcl,$$(V8$(2)_FLOW)/report.log)

$$(V8$(2)_FLOW)/place_report.txt: $$(V8$(2)_FLOW)/worst_paths.txt $$(V8$(2)_FLOW)/7_timing_place.def
	cat $$(V8$(2)_FLOW)/worst_paths.txt > $$@
	python3 scripts/check_utilisation.py $$(V8$(2)_FLOW)/7_timing_place.def --report-only >> $$@
	python3 scripts/check_vt_mix.py $$(V8$(2)_FLOW)/7_timing_place.def --report-only >> $$@
	cat $$@

$$(V8$(2)_FLOW)/place.png: $$(V8$(2)_FLOW)/7_timing_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$$< PICTURE=$$@ \
	$$(call run_logged,$$(V8_PICTURE) flow/picture.tcl,$$(V8$(2)_FLOW)/picture.log)

# SCAN STITCHING, CLOCK TREES, GLOBAL ROUTE: release 1.x's stages
$$(V8$(2)_FLOW)/8_scan_stitch.stamp: $$(V8$(2)_FLOW)/7_timing_place.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/7_timing_place.odb flow/scan_stitch.tcl tools/stitch_hook.tcl tools/repair_hook.tcl \
		$$(SETTINGS) $$(FUNC_SDC)

$$(V8$(2)_FLOW)/8_scan_stitch.odb $$(V8$(2)_FLOW)/8_scan_stitch.def $$(V8$(2)_FLOW)/scan_chains.txt &: \
		$$(V8$(2)_FLOW)/8_scan_stitch.stamp
	INPUT_DB=$$(V8$(2)_FLOW)/7_timing_place.odb OUTPUT_DB=$$(V8$(2)_FLOW)/8_scan_stitch.odb \
	OUTPUT_DEF=$$(V8$(2)_FLOW)/8_scan_stitch.def SDC_FILE=$$(FUNC_SDC) \
	CHAINS=$$(V8$(2)_FLOW)/scan_chains.txt REPORT=$$(V8$(2)_FLOW)/8_scan_stitch_report.txt \
	$$(call run_logged,$$(V8_LAYOUT) flow/scan_stitch.tcl,$$(V8$(2)_FLOW)/8_scan_stitch.log)
	cat $$(V8$(2)_FLOW)/8_scan_stitch_report.txt
	python3 scripts/check_floorplan.py --stitched $$(V8$(2)_FLOW)/8_scan_stitch.def

$$(V8$(2)_FLOW)/9_cts.stamp: $$(V8$(2)_FLOW)/8_scan_stitch.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/8_scan_stitch.odb flow/cts.tcl $$(V8_HOOKS) $$(SETTINGS) $$(FUNC_SDC) $$(SHIFT_SDC)

$$(V8$(2)_FLOW)/9_cts.odb: $$(V8$(2)_FLOW)/9_cts.stamp $$(MACRO_VIEWS)
	INPUT_DB=$$(V8$(2)_FLOW)/8_scan_stitch.odb OUTPUT_DB=$$@ SDC_FILE=$$(FUNC_SDC) SHIFT_SDC=$$(SHIFT_SDC) \
	VIEW_DIR=$$(VIEW_DIR) REPORT=$$(V8$(2)_FLOW)/9_cts_report.txt \
	$$(call run_logged,$$(V8_LAYOUT) flow/cts.tcl,$$(V8$(2)_FLOW)/9_cts.log)
	cat $$(V8$(2)_FLOW)/9_cts_report.txt

$$(V8$(2)_FLOW)/10_route_global.stamp: $$(V8$(2)_FLOW)/9_cts.odb FORCE
	@$$(STAMP) $$@ $$(V8$(2)_FLOW)/9_cts.odb flow/route_global.tcl $$(V8_HOOKS) $$(SETTINGS) $$(FUNC_SDC) $$(SHIFT_SDC)

$$(V8$(2)_FLOW)/10_route_global.odb: $$(V8$(2)_FLOW)/10_route_global.stamp $$(MACRO_VIEWS)
	INPUT_DB=$$(V8$(2)_FLOW)/9_cts.odb OUTPUT_DB=$$@ SDC_FILE=$$(FUNC_SDC) SHIFT_SDC=$$(SHIFT_SDC) \
	VIEW_DIR=$$(VIEW_DIR) REPORT=$$(V8$(2)_FLOW)/10_route_global_report.txt \
	CONGESTION=$$(V8$(2)_FLOW)/10_congestion.rpt \
	$$(call run_logged,$$(V8_LAYOUT) flow/route_global.tcl,$$(V8$(2)_FLOW)/10_route_global.log)
	cat $$(V8$(2)_FLOW)/10_route_global_report.txt

# FIGURES AT GLOBAL ROUTE
# One corner a session (flow/v8_groute_figures.tcl); the script prints the figures of both.
# V8A_FIGURES_DB or V8B_FIGURES_DB names another database, such as that of a failed stage.
V8$(2)_FIGURES_DB ?= $$(V8$(2)_FLOW)/10_route_global.odb
$$(V8$(2)_FLOW)/groute_figures/plan_%.txt: $$(V8$(2)_FIGURES_DB) flow/v8_groute_figures.tcl tools/figures_hook.tcl \
		$$(SETTINGS) $$(FUNC_SDC)
	@mkdir -p $$(@D)
	CORNER=$$* INPUT_DB=$$< SDC_FILE=$$(FUNC_SDC) FIGURES_DIR=$$(@D) \
	$$(call run_logged,$$(V8_LAYOUT) flow/v8_groute_figures.tcl,$$(@D)/figures_$$*.log)

$$(V8$(2)_FLOW)/groute_figures.txt: $$(V8$(2)_FLOW)/groute_figures/plan_ss.txt $$(V8$(2)_FLOW)/groute_figures/plan_ff.txt \
		scripts/v8_groute_figures.py scripts/route_figures.py
	python3 scripts/v8_groute_figures.py $$(V8$(2)_FLOW)/groute_figures --name $(2) > $$@ || { cat $$@; rm -f $$@; exit 1; }
	cat $$@

v8$(1)-figures: $$(V8$(2)_FLOW)/groute_figures.txt

# PICTURES FOR THE FLOW NOTES
doc/v8$(1)_placement.png: $$(V8$(2)_FLOW)/place.png
	convert $$< -resize 640x -colors 32 $$@

# The congestion report that the global-route stage wrote beside the figures' database
doc/v8$(1)_congestion.png: $$(V8$(2)_FIGURES_DB) $$(V8$(2)_FLOW)/8_scan_stitch.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $$(dir $$(V8$(2)_FIGURES_DB))10_congestion.rpt --def $$(V8$(2)_FLOW)/8_scan_stitch.def --out $$@
endef

$(eval $(call v8_stages,a,A,west))
$(eval $(call v8_stages,b,B,east))
