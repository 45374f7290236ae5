# LINT AND BENCH
RTL_FILES = $(shell python3 scripts/design_list.py files)
BENCH_FILES = $(shell python3 scripts/design_list.py bench)
MODEL_FILES = $(shell python3 scripts/design_list.py models)
BENCH_BUILD = build/bench

.PHONY: lint bench bench-local

# The clock gate is a kit cell: lint sees its ports only, from a stub written here
KIT_SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

lint:
	mkdir -p build/lint
	echo 'module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE); assign GCLK = CLK & (ENA | SE); endmodule' > build/lint/kit_cells.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module violet_host \
		build/lint/kit_cells.sv $(RTL_FILES) $(MODEL_FILES)
	yosys -q -l build/lint/read.log -p "read_liberty -lib $(KIT_SEQ_LIB); read_slang $(RTL_FILES) $(MODEL_FILES) --top violet_host; hierarchy -check -top violet_host"

# The sign-off command runs every bench run from design.json
bench:
	signoff run signoff/violet_host.toml --only lock,design,bench

# Quick local build of the bench, one run at a time: make bench-local TEST=latency
TEST ?= workload
bench-local:
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module vh_tb -Itb \
		-Mdir $(BENCH_BUILD)/obj $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb
	$(BENCH_BUILD)/obj/vh_tb +test=$(TEST) +period_ns=1.111
