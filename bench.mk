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
# The clock gate is a kit cell; its model here latches the enable while the clock is low, as
# the cell does. The C++ is built at -O1, as the sign-off command builds it.
TEST ?= workload
BENCH_KIT_CELLS = build/bench-cells/kit_cells.sv
VERILATE_BENCH = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module vh_tb -Itb \
	--timescale 1ns/1ps --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(BENCH_KIT_CELLS):
	mkdir -p $(dir $@)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);' \
		'  logic enable;' '  always_latch if (!CLK) enable = ENA | SE;' '  assign GCLK = CLK & enable;' 'endmodule' > $@

bench-local: $(BENCH_KIT_CELLS)
	mkdir -p $(BENCH_BUILD)
	$(VERILATE_BENCH) -Mdir $(BENCH_BUILD)/obj $(BENCH_KIT_CELLS) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb
	$(BENCH_BUILD)/obj/vh_tb +test=$(TEST) +period_ns=1.111

# DISABLE AGAINST A WAKE IN FLIGHT
# Run dr10_race sweeps the release against a disable (design review M-1). It fails on the
# frozen RTL, so it stays out of the sign-off list as a listed miss. bench-m1 runs it on the
# frozen RTL; bench-m1-fix runs it on a copy with the candidate fix eco/m1_satisfied.patch.
BENCH_M1 = build/bench-m1
BENCH_NICE = nice -n 15
M1_RTL_FILES = $(addprefix $(BENCH_M1)/fix/,$(RTL_FILES))

.PHONY: bench-m1 bench-m1-fix

bench-m1: $(BENCH_KIT_CELLS)
	mkdir -p $(BENCH_M1)/frozen
	$(BENCH_NICE) $(VERILATE_BENCH) -Mdir $(BENCH_M1)/frozen/obj $(BENCH_KIT_CELLS) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb \
		> $(BENCH_M1)/frozen/build.log 2>&1 || { tail -n 40 $(BENCH_M1)/frozen/build.log; exit 1; }
	$(BENCH_M1)/frozen/obj/vh_tb +test=dr10_race +period_ns=1.111 | tee $(BENCH_M1)/frozen/run.log
	grep -q '^BENCH PASS' $(BENCH_M1)/frozen/run.log

bench-m1-fix: $(BENCH_KIT_CELLS)
	rm -rf $(BENCH_M1)/fix
	mkdir -p $(BENCH_M1)/fix
	cp -r rtl $(BENCH_M1)/fix/
	patch -s -d $(BENCH_M1)/fix -p1 < eco/m1_satisfied.patch
	$(BENCH_NICE) $(VERILATE_BENCH) -Mdir $(BENCH_M1)/fix/obj $(BENCH_KIT_CELLS) $(M1_RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb \
		> $(BENCH_M1)/fix/build.log 2>&1 || { tail -n 40 $(BENCH_M1)/fix/build.log; exit 1; }
	$(BENCH_M1)/fix/obj/vh_tb +test=dr10_race +period_ns=1.111 | tee $(BENCH_M1)/fix/run.log
	grep -q '^BENCH PASS' $(BENCH_M1)/fix/run.log
