# LINT AND BENCH
RTL_FILES = $(shell python3 scripts/design_list.py files)
BENCH_FILES = $(shell python3 scripts/design_list.py bench)
MODEL_FILES = $(shell python3 scripts/design_list.py models)
BENCH_BUILD = build/bench

.PHONY: lint bench bench-local

# The clock gate is a kit cell: lint sees its ports only, from a stub written here
KIT_SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# A derivative lints with its own top and defines (derivative.mk).
LINT_TOP = violet_host
LINT_DEFINES =

lint:
	mkdir -p build/lint
	echo 'module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE); assign GCLK = CLK & (ENA | SE); endmodule' > build/lint/kit_cells.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module $(LINT_TOP) \
		$(addprefix -D,$(LINT_DEFINES)) build/lint/kit_cells.sv $(RTL_FILES) $(MODEL_FILES)
	yosys -q -l build/lint/read.log -p "read_liberty -lib $(KIT_SEQ_LIB); read_slang $(addprefix -D,$(LINT_DEFINES)) $(RTL_FILES) $(MODEL_FILES) --top $(LINT_TOP); hierarchy -check -top $(LINT_TOP)"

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
# Run dr10_race sweeps a release against a disable of its blocked channel (design review M-1).
# bench-m1 runs it on release 1.0's RTL, which lacks the fix, and passes when the run fails there.
BENCH_M1 = build/bench-m1
BENCH_NICE = nice -n 15
M1_RTL_FILES = $(addprefix $(BASE_RTL)/,$(RTL_FILES))

.PHONY: bench-m1

bench-m1: $(BENCH_KIT_CELLS) base-rtl
	mkdir -p $(BENCH_M1)
	$(BENCH_NICE) $(VERILATE_BENCH) -Mdir $(BENCH_M1)/obj $(BENCH_KIT_CELLS) $(M1_RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb \
		> $(BENCH_M1)/build.log 2>&1 || { tail -n 40 $(BENCH_M1)/build.log; exit 1; }
	$(BENCH_M1)/obj/vh_tb +test=dr10_race +period_ns=1.111 > $(BENCH_M1)/run.log 2>&1 || true
	grep 'BENCH FAIL' $(BENCH_M1)/run.log | head -n 4
	grep -q '^BENCH FAIL$$' $(BENCH_M1)/run.log
	@echo "bench-m1: dr10_race fails on release 1.0's RTL, as it must"
