# FIGURES OF THE ROUTED DESIGN
# flow/figures.tcl times one corner a session and dumps the clock arrivals, the port registers
# and the long buses; scripts/route_figures.py reads the dumps of both corners and the DEF.
FIGURES_DB = $(FLOW)/11_route_detail.odb
FIGURES_SPEF = $(FLOW)/11_route_detail.spef
FIGURES_DEF = $(FLOW)/12_fill.def
FIGURES_SDC = $(FUNC_SDC)
FIGURES_DIR = build/figures
FIGURES_THREADS = 4

.PHONY: figures

figures: FLOW_THREADS = $(FIGURES_THREADS)
figures: $(FIGURES_DIR)/figures.txt

# DUMPS AT ONE CORNER
# A pattern rule with three targets makes all three in one run.
$(FIGURES_DIR)/clocks_%.txt $(FIGURES_DIR)/ports_%.txt $(FIGURES_DIR)/buses_%.txt: $(FIGURES_DB) $(FIGURES_SPEF) \
		$(FIGURES_SDC) flow/figures.tcl tools/timing_hook.tcl $(SETTINGS)
	@mkdir -p $(FIGURES_DIR)
	CORNER=$* INPUT_DB=$(FIGURES_DB) SPEF_FILE=$(FIGURES_SPEF) SDC_FILE=$(FIGURES_SDC) FIGURES_DIR=$(FIGURES_DIR) \
	$(call run_logged,$(LAYOUT) flow/figures.tcl,$(FIGURES_DIR)/figures_$*.log)

# FIGURES
$(FIGURES_DIR)/figures.txt: $(FIGURES_DIR)/buses_ss.txt $(FIGURES_DIR)/buses_ff.txt \
		$(FIGURES_DEF) scripts/route_figures.py rtl/violet_host.sv
	python3 scripts/route_figures.py $(FIGURES_DIR) --def $(FIGURES_DEF) > $@ 2>&1 || { cat $@; rm -f $@; exit 1; }
	cat $@
