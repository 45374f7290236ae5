# HAND-OFF VIEWS
# The views of the routed block for the top: GDS, abstract LEF, Liberty at SS and FF, netlists,
# SPEF, SDC and the feedthrough pin order. The layout stages write them from HANDOFF_DB.
HANDOFF_DB = $(FLOW)/12_fill.odb
HANDOFF_GDS = $(FLOW)/violet_host.gds
HANDOFF_PIN_ORDER = $(FLOW)/feedthrough_pin_order.txt
HANDOFF_DIR = build/handoff/views
HANDOFF_WORK = $(dir $(HANDOFF_DIR))work
HANDOFF_THREADS = 4

HANDOFF_LIBERTY = $(HANDOFF_DIR)/violet_host_ss.lib $(HANDOFF_DIR)/violet_host_ff.lib
HANDOFF_NETLISTS = $(HANDOFF_DIR)/violet_host.v $(HANDOFF_DIR)/violet_host_pg.v
HANDOFF_SDC = $(HANDOFF_DIR)/violet_host_func.sdc $(HANDOFF_DIR)/violet_host_shift.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/violet_host.gds $(HANDOFF_DIR)/violet_host.lef $(HANDOFF_LIBERTY) \
	$(HANDOFF_NETLISTS) $(HANDOFF_DIR)/violet_host.spef $(HANDOFF_SDC) $(HANDOFF_DIR)/feedthrough_pin_order.txt
HANDOFF_SESSIONS = $(HANDOFF_DIR)/violet_host.lef $(HANDOFF_LIBERTY) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/violet_host.spef

# The route stages that make may run on the way keep their thread count; the view sessions
# take fewer, since each is short.
handoff: FLOW_THREADS = $(ROUTE_THREADS)
$(HANDOFF_SESSIONS): private FLOW_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff

# Fails when a step left one of its files missing or empty.
nonempty = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/violet_host.def scripts/check_handoff.py
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/violet_host.v \
		--power-netlist $(HANDOFF_DIR)/violet_host_pg.v --lef $(HANDOFF_DIR)/violet_host.lef \
		--slow $(HANDOFF_DIR)/violet_host_ss.lib --fast $(HANDOFF_DIR)/violet_host_ff.lib \
		--def $(HANDOFF_WORK)/violet_host.def --pin-order $(HANDOFF_DIR)/feedthrough_pin_order.txt \
		> $(HANDOFF_WORK)/check.txt || { cat $(HANDOFF_WORK)/check.txt; exit 1; }
	cat $(HANDOFF_WORK)/check.txt
	ls -l $(HANDOFF_VIEWS)

# ABSTRACT, AND THE DEF FOR ITS CHECK
$(HANDOFF_DIR)/violet_host.lef $(HANDOFF_WORK)/violet_host.def &: $(HANDOFF_DB) flow/handoff_lef.tcl $(SETTINGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	INPUT_DB=$(HANDOFF_DB) OUTPUT_LEF=$(HANDOFF_DIR)/violet_host.lef OUTPUT_DEF=$(HANDOFF_WORK)/violet_host.def \
	$(call run_logged,$(LAYOUT) flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)
	$(call nonempty,$(HANDOFF_DIR)/violet_host.lef $(HANDOFF_WORK)/violet_host.def)

# NETLISTS
$(HANDOFF_NETLISTS) &: $(HANDOFF_DB) flow/handoff_netlist.tcl $(SETTINGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	INPUT_DB=$(HANDOFF_DB) OUTPUT_NETLIST=$(HANDOFF_DIR)/violet_host.v OUTPUT_POWER_NETLIST=$(HANDOFF_DIR)/violet_host_pg.v \
	$(call run_logged,$(LAYOUT) flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log)
	$(call nonempty,$(HANDOFF_NETLISTS))

# PARASITICS
$(HANDOFF_DIR)/violet_host.spef: $(HANDOFF_DB) flow/handoff_spef.tcl $(SETTINGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	INPUT_DB=$(HANDOFF_DB) OUTPUT_SPEF=$@ \
	$(call run_logged,$(LAYOUT) flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef.log)
	$(call nonempty,$@)

# CONSTRAINTS OF THE TIMING MODELS
# func.sdc without set_driving_cell, so that no driving cell counts into the arcs.
# The model leaves out exceptions that end at a clock, here the crossing bounds between clk and
# regclk, and the strict mode stops at that. The copy leaves them out itself; the model is the same.
# The grep fails if such a line is left.
$(HANDOFF_WORK)/func_views.sdc: $(FUNC_SDC)
	mkdir -p $(HANDOFF_WORK)
	sed -E -e '/^[[:space:]]*set_driving_cell/d' \
		-e '/^[[:space:]]*set_(max_delay|min_delay|false_path|multicycle_path) .* -(to|through) /d' $< > $@
	$(call nonempty,$@)
	! grep -n -E 'set_driving_cell| -to | -through ' $@

# TIMING MODELS
# One session a corner: CORNER is ss or ff.
$(HANDOFF_DIR)/violet_host_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/violet_host.spef $(HANDOFF_WORK)/func_views.sdc \
		flow/handoff_liberty.tcl $(SETTINGS)
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_DIR)/violet_host.spef SDC_FILE=$(HANDOFF_WORK)/func_views.sdc \
	CORNER=$* OUTPUT_LIBERTY=$@ \
	$(call run_logged,$(LAYOUT) flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log)
	$(call nonempty,$@)

# COPIES
$(HANDOFF_DIR)/violet_host_func.sdc: $(FUNC_SDC)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
	$(call nonempty,$@)

$(HANDOFF_DIR)/violet_host_shift.sdc: $(SHIFT_SDC)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
	$(call nonempty,$@)

$(HANDOFF_DIR)/violet_host.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
	$(call nonempty,$@)

$(HANDOFF_DIR)/feedthrough_pin_order.txt: $(HANDOFF_PIN_ORDER)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
	$(call nonempty,$@)
