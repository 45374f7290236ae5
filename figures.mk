# FIGURES OF THE ROUTED DESIGN
# flow/figures.tcl times one corner a session and dumps the clock arrivals, the port registers,
# the long buses and the bus plan; scripts/route_figures.py reads the dumps of both corners and
# the DEF.
FIGURES_DB = $(FLOW)/$(ROUTED_STAGE).odb
FIGURES_SPEF = $(FLOW)/$(ROUTED_STAGE).spef
FIGURES_DEF = $(FLOW)/$(FINAL_STAGE).def
FIGURES_SDC = $(FUNC_SDC)
FIGURES_DIR = build/figures
FIGURES_THREADS = 4

# PORT REGISTERS AT THEIR PINS
# Largest distance in um from a pin to its first register (inputs) or from its last register
# (outputs), by interface. Each bound is the reach of the interface's region in the floorplan,
# its length along the edge plus its depth from the die edge, rounded up: the release region
# is 45.7 um long and 3.5 um from the edge at its far side, the west region 40.5 um long and
# 11.1 um, the dispatch region 8.2 um long and 13.8 um.
PORT_BOUND_RELEASE = 50
PORT_BOUND_HUB_REQUEST = 52
PORT_BOUND_HUB_RETURN = 52
PORT_BOUND_DOORBELL = 52
PORT_BOUND_REGISTER = 52
PORT_BOUND_DISPATCH = 25
PORT_BOUNDS = --port-bound release=$(PORT_BOUND_RELEASE) \
	--port-bound hub_request=$(PORT_BOUND_HUB_REQUEST) \
	--port-bound hub_return=$(PORT_BOUND_HUB_RETURN) \
	--port-bound doorbell=$(PORT_BOUND_DOORBELL) \
	--port-bound register=$(PORT_BOUND_REGISTER) \
	--port-bound dispatch=$(PORT_BOUND_DISPATCH)

.PHONY: figures

figures: FLOW_THREADS = $(FIGURES_THREADS)
figures: $(FIGURES_DIR)/figures.txt

# DUMPS AT ONE CORNER
# A pattern rule with four targets makes all four in one run.
$(FIGURES_DIR)/clocks_%.txt $(FIGURES_DIR)/ports_%.txt $(FIGURES_DIR)/buses_%.txt $(FIGURES_DIR)/plan_%.txt: \
		$(FIGURES_DB) $(FIGURES_SPEF) $(FIGURES_SDC) flow/figures.tcl tools/timing_hook.tcl $(SETTINGS)
	@mkdir -p $(FIGURES_DIR)
	CORNER=$* INPUT_DB=$(FIGURES_DB) SPEF_FILE=$(FIGURES_SPEF) SDC_FILE=$(FIGURES_SDC) FIGURES_DIR=$(FIGURES_DIR) \
	$(call run_logged,$(LAYOUT) flow/figures.tcl,$(FIGURES_DIR)/figures_$*.log)

# Bounds given on the command line redo the figures.
$(FIGURES_DIR)/bounds.stamp: FORCE
	@$(STAMP) $@ --value "$(PORT_BOUNDS)"

# FIGURES
# A failed check moves its figures to figures_failed.txt, so that make runs it again.
$(FIGURES_DIR)/figures.txt: $(FIGURES_DIR)/buses_ss.txt $(FIGURES_DIR)/buses_ff.txt $(FIGURES_DIR)/bounds.stamp \
		$(FIGURES_DEF) scripts/route_figures.py rtl/violet_host.sv
	python3 scripts/route_figures.py $(FIGURES_DIR) --def $(FIGURES_DEF) $(PORT_BOUNDS) \
		--feedthrough-bits $(FIGURES_DIR)/feedthrough_bits.txt > $@ 2>&1 \
		|| { cat $@; mv $@ $(FIGURES_DIR)/figures_failed.txt; exit 1; }
	rm -f $(FIGURES_DIR)/figures_failed.txt
	cat $@
