# LINT AND BENCH
RTL_FILES = $(shell python3 scripts/design_list.py files)
BENCH_FILES = $(shell python3 scripts/design_list.py bench)
MODEL_FILES = $(shell python3 scripts/design_list.py models)
BENCH_BUILD = build/bench

.PHONY: lint bench bench-local

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module violet_host $(RTL_FILES) $(MODEL_FILES)
	mkdir -p build/lint
	yosys -q -l build/lint/read.log -p "read_slang $(RTL_FILES) $(MODEL_FILES) --top violet_host; hierarchy -check -top violet_host"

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
