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

# FULL RACE SWEEPS
# The sign-off list's dr10_race and dr10_park_race sweep part of the offsets, to keep the list in
# its time. Runs dr10_race_full and dr10_park_race_full sweep offsets 0 to 47. Each target builds
# the bench in its own folder, runs both full sweeps and both sign-off runs, and writes
# summary.txt: every trial's outcome with that of the same trial in the sign-off run, and the
# counts that the runs print.
# race-sweeps reads rtl/ and fails when a run fails. race-sweeps-base reads release 1.0's RTL as
# committed, where M-1 fails dr10_race; it fails when no trial of dr10_race_full fails.
RACE_SWEEPS = build/race-sweeps
RACE_SWEEPS_BASE = build/race-sweeps-base
RACE_BASE_RTL = $(RACE_SWEEPS_BASE)/release-1.0
RACE_RUNS = dr10_race_full dr10_park_race_full dr10_race dr10_park_race
GIT = git -c safe.directory='*'
RACE_TITLE = make race-sweeps: RTL of rtl/
RACE_BASE_COMMIT = 91480f0
RACE_TITLE_BASE = make race-sweeps-base: RTL of release 1.0, rtl/ of commit $(RACE_BASE_COMMIT) by git archive

.PHONY: race-sweeps race-sweeps-base

# Builds the bench in folder $(1) from the RTL files $(2)
define race_sweeps_build
	mkdir -p $(1)
	$(BENCH_NICE) $(VERILATE_BENCH) -Mdir $(1)/obj $(BENCH_KIT_CELLS) $(2) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb \
		> $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

# The four runs at once, each with its log and its time in seconds
define race_sweeps_run
	for run in $(RACE_RUNS); do \
		{ start=$$(date +%s); \
		  $(1)/obj/vh_tb +test=$$run +period_ns=1.111 > $(1)/$$run.log 2>&1; \
		  echo $$(( $$(date +%s) - start )) > $(1)/$$run.seconds; } & \
	done; \
	wait
endef

# A trial prints "SWEEP <trial>: <pass or fail>, <outcome>, <cycle>, <N> failures". RACE_TABLE reads
# the sign-off run's log, then the full sweep's, and prints each trial of the full sweep with the
# sign-off run's outcome of that trial, then the number of trials whose outcomes differ.
RACE_TABLE = awk -F ': ' ' \
	FILENAME == ARGV[1] && /^SWEEP / { split($$2, f, ", "); signoff[$$1] = f[1] ", " f[2]; next } \
	FILENAME == ARGV[1] { next } \
	/^SWEEP / { \
		split($$2, f, ", "); \
		other = ($$1 in signoff) ? signoff[$$1] : "not in the sign-off run"; \
		if (($$1 in signoff) && signoff[$$1] != f[1] ", " f[2]) { differ++; other = other " (differs)" } \
		print substr($$1, 7) ": " $$2 "; sign-off run: " other \
	} \
	END { print differ + 0 " trials of the sign-off run with another outcome in the full sweep" }'

# Writes $(1)/summary.txt, whose first line is $(2)
define race_sweeps_summary
	{ echo "$(2)"; \
	  echo "Bench of commit $$($(GIT) rev-parse --short HEAD), $$($(GIT) status --porcelain -- tb rtl design.json | wc -l) files of tb/, rtl/ and design.json changed since; $$(verilator --version)"; \
	  for run in $(RACE_RUNS); do \
	    echo; \
	    echo "Run $$run: $$(grep -x -E 'BENCH (PASS|FAIL)' $(1)/$$run.log | tail -n 1), $$(grep -c '^SWEEP ' $(1)/$$run.log) trials, $$(cat $(1)/$$run.seconds) s of wall time (four runs at once)"; \
	    grep -E '^(vh_tb: |FIGURE )' $(1)/$$run.log; \
	  done; \
	  for pair in dr10_race dr10_park_race; do \
	    echo; \
	    echo "Trials of $${pair}_full (trial: result, outcome, cycle, failures; sign-off run $$pair: result, outcome)"; \
	    $(RACE_TABLE) $(1)/$$pair.log $(1)/$${pair}_full.log; \
	  done; } > $(1)/summary.txt
endef

race-sweeps: $(BENCH_KIT_CELLS)
	rm -rf $(RACE_SWEEPS)
	$(call race_sweeps_build,$(RACE_SWEEPS),$(RTL_FILES))
	$(call race_sweeps_run,$(RACE_SWEEPS))
	$(call race_sweeps_summary,$(RACE_SWEEPS),$(RACE_TITLE))
	@echo "race-sweeps: $(RACE_SWEEPS)/summary.txt"
	@for run in $(RACE_RUNS); do \
		grep -qx 'BENCH PASS' $(RACE_SWEEPS)/$$run.log && ! grep -q '^BENCH FAIL' $(RACE_SWEEPS)/$$run.log || \
			{ echo "race-sweeps: run $$run failed"; exit 1; }; \
	done
	@echo "race-sweeps: all four runs pass on rtl/"

# Release 1.0's RTL as committed, not rtl/ with the fix taken out
race-sweeps-base: $(BENCH_KIT_CELLS)
	rm -rf $(RACE_SWEEPS_BASE)
	mkdir -p $(RACE_BASE_RTL)
	$(GIT) archive $(RACE_BASE_COMMIT) rtl | tar -x -C $(RACE_BASE_RTL)
	$(call race_sweeps_build,$(RACE_SWEEPS_BASE),$(addprefix $(RACE_BASE_RTL)/,$(RTL_FILES)))
	$(call race_sweeps_run,$(RACE_SWEEPS_BASE))
	$(call race_sweeps_summary,$(RACE_SWEEPS_BASE),$(RACE_TITLE_BASE))
	@echo "race-sweeps-base: $(RACE_SWEEPS_BASE)/summary.txt"
	@grep -q '^dr10 race, offset [0-9]*: fail' $(RACE_SWEEPS_BASE)/summary.txt || \
		{ echo "race-sweeps-base: no trial of dr10_race_full fails on release 1.0's RTL, where M-1 must fail it"; exit 1; }
	@echo "race-sweeps-base: dr10_race_full fails on release 1.0's RTL at $$(grep -c '^dr10 race, offset [0-9]*: fail' $(RACE_SWEEPS_BASE)/summary.txt) offsets, as M-1 makes it"

# PARKED WAKES
# Run dr10_park_race ends with the parked-wake cases (park_wake_cases in tb/vh_tests.svh): a
# satisfying release seen by a parked channel must not be lost when the word changes before its
# new read. park-base builds the bench on rtl/ as committed at 32136e8, before the parked
# entries, taken by git archive with that commit's design.json for its file list, runs
# dr10_park_race and passes only when the run fails with a lost wake.
PARK_BASE = build/park-base
PARK_BASE_COMMIT = 32136e8
PARK_BASE_RTL = $(PARK_BASE)/rtl-$(PARK_BASE_COMMIT)
PARK_BASE_FILES = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))'

.PHONY: park-base

park-base: $(BENCH_KIT_CELLS)
	rm -rf $(PARK_BASE)
	mkdir -p $(PARK_BASE_RTL)
	$(GIT) archive $(PARK_BASE_COMMIT) rtl design.json | tar -x -C $(PARK_BASE_RTL)
	$(BENCH_NICE) $(VERILATE_BENCH) -Mdir $(PARK_BASE)/obj $(BENCH_KIT_CELLS) $$($(PARK_BASE_FILES) $(PARK_BASE_RTL)) \
		$(MODEL_FILES) $(BENCH_FILES) -o vh_tb > $(PARK_BASE)/build.log 2>&1 || { tail -n 40 $(PARK_BASE)/build.log; exit 1; }
	$(PARK_BASE)/obj/vh_tb +test=dr10_park_race +period_ns=1.111 > $(PARK_BASE)/run.log 2>&1 || true
	@echo "park-base: $$(grep -c '^SWEEP .*: fail,' $(PARK_BASE)/run.log) failing trials in the sweeps, $$(grep -c '^BENCH FAIL at' $(PARK_BASE)/run.log) failure lines (the bench prints 40 at most)"
	@grep -m 12 '^BENCH FAIL at' $(PARK_BASE)/run.log || true
	@grep -x -E 'BENCH (PASS|FAIL)' $(PARK_BASE)/run.log | tail -n 1
	@grep -q '^BENCH FAIL at .*lost wake' $(PARK_BASE)/run.log || \
		{ echo "park-base: dr10_park_race shows no lost wake on rtl/ of commit $(PARK_BASE_COMMIT)"; exit 1; }
	@grep '^vh_tb: park_wake' $(PARK_BASE)/run.log || true
	@echo "park-base: dr10_park_race fails on rtl/ of commit $(PARK_BASE_COMMIT), with $$(grep -c '^BENCH FAIL at .*lost wake' $(PARK_BASE)/run.log) lost wakes among the failure lines printed, as it must"

# DERIVATIVE violet_host8
# The same bench at the derivative's top and defines (derivative.mk), in a folder of its own:
# make v8-bench-local TEST=latency
V8_BENCH = build/v8/bench

.PHONY: v8-bench-local v8-bench-fault

v8-bench-local: $(BENCH_KIT_CELLS)
	mkdir -p $(V8_BENCH)
	$(VERILATE_BENCH) $(addprefix -D,$(V8_DEFINES)) -Mdir $(V8_BENCH)/obj $(BENCH_KIT_CELLS) \
		$(V8_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb
	$(V8_BENCH)/obj/vh_tb +test=$(TEST) +period_ns=1.111

# One fault of tests/faults/ planted in a copy of rtl/ and tb/, the bench built at the
# derivative's defines and one run made: make v8-bench-fault FAULT=ft_third_station TEST=latency.
# It prints the run's FIGURE lines and passes when the run fails, as the fault must make it.
# As for the sign-off command, a run passes with BENCH PASS and no BENCH FAIL or %Error; a run
# that fails before its end stops at the $error and prints no last BENCH FAIL.
FAULT ?= ft_third_station
V8_FAULT = build/v8/bench-fault/$(FAULT)

v8-bench-fault: $(BENCH_KIT_CELLS)
	rm -rf $(V8_FAULT)
	mkdir -p $(V8_FAULT)
	cp -r rtl tb models $(V8_FAULT)/
	patch -s -d $(V8_FAULT) -p1 < tests/faults/$(FAULT).patch
	cd $(V8_FAULT) && $(VERILATE_BENCH) $(addprefix -D,$(V8_DEFINES)) -Mdir obj $(CURDIR)/$(BENCH_KIT_CELLS) \
		$(V8_FILES) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb > build.log 2>&1 || { tail -n 40 build.log; exit 1; }
	cd $(V8_FAULT) && obj/vh_tb +test=$(TEST) +period_ns=1.111 > run.log 2>&1 || true
	@grep '^FIGURE ' $(V8_FAULT)/run.log || true
	@grep -m 3 '^BENCH FAIL at' $(V8_FAULT)/run.log || true
	@if grep -qx 'BENCH PASS' $(V8_FAULT)/run.log && ! grep -q -e '^BENCH FAIL' -e '%Error' $(V8_FAULT)/run.log; then \
		echo "v8-bench-fault: run $(TEST) passes with fault $(FAULT) planted"; exit 1; fi
	@echo "v8-bench-fault: run $(TEST) fails with fault $(FAULT) planted, as it must"

# WAITERS BEYOND THE PARKED ENTRIES
# Run park_hold holds the cases of waiters beyond the parked entries (park_hold_cases in
# tb/vh_tests.svh), which run dr10_park_race of the sign-off list also runs: twenty waiters on one
# word, the same with the release after a further channel, and 48 waiters on three sets. Every
# waiter must block or park and leave its slot, and the further channel must dispatch.
# PARK_HOLD_SLOTS sets the slot count. park-hold runs park_hold on rtl/ and passes when it passes.
# park-hold-held builds the bench on rtl/ of commit 1d05aa5, where a failing acquire keeps its
# slot when its set is full and every parked entry is in use, runs park_hold and dr10_park_race,
# and passes only when each of the three cases fails in both runs with waiters resident.
# park-hold-base runs park_hold on rtl/ of commit 32136e8, before the parked entries, whose slots
# always leave, and passes when in all three cases every waiter leaves its slot and the further
# channel dispatches. There the 8 waiters that should pass by their parked entries when 100 is
# set back to 1 lose that release, as P-1 makes them, and that check fails.
PARK_HOLD = build/park-hold
PARK_HOLD_SLOTS = 6
PARK_HOLD_RUN = $(PARK_HOLD)/slots-$(PARK_HOLD_SLOTS)
PARK_HOLD_BASE = $(PARK_HOLD)/base
PARK_HOLD_BASE_RTL = $(PARK_HOLD_BASE)/rtl-$(PARK_BASE_COMMIT)
PARK_HOLD_HELD_COMMIT = 1d05aa5
PARK_HOLD_HELD = $(PARK_HOLD)/held-$(PARK_HOLD_SLOTS)
PARK_HOLD_HELD_RTL = $(PARK_HOLD_HELD)/rtl-$(PARK_HOLD_HELD_COMMIT)
PARK_HOLD_CASES = 3
# The failure line of a case whose waiters did not all leave their slots
PARK_HOLD_HELD_LINE = '^BENCH FAIL at .*park hold.*: [0-9]+ waiters blocked, [0-9]+ parked and [1-9][0-9]* resident with STATUS'
# The lines of a case whose waiters all left their slots, and of a further channel that dispatched
PARK_HOLD_LEFT_LINE = '^vh_tb: park hold.*: [0-9]+ blocked, [0-9]+ parked, 0 resident, STATUS 0+$$'
PARK_HOLD_WORKER_LINE = '^vh_tb: park hold.*: channel [0-9]+ dispatched its 4 methods'

.PHONY: park-hold park-hold-held park-hold-base

park-hold: $(BENCH_KIT_CELLS)
	mkdir -p $(PARK_HOLD_RUN)
	$(BENCH_NICE) $(VERILATE_BENCH) -DVH_SLOTS=$(PARK_HOLD_SLOTS) -Mdir $(PARK_HOLD_RUN)/obj $(BENCH_KIT_CELLS) $(RTL_FILES) \
		$(MODEL_FILES) $(BENCH_FILES) -o vh_tb > $(PARK_HOLD_RUN)/build.log 2>&1 || { tail -n 40 $(PARK_HOLD_RUN)/build.log; exit 1; }
	$(PARK_HOLD_RUN)/obj/vh_tb +test=park_hold +period_ns=1.111 > $(PARK_HOLD_RUN)/run.log 2>&1 || true
	grep -E '^vh_tb: park hold|^BENCH' $(PARK_HOLD_RUN)/run.log
	grep -q '^BENCH PASS$$' $(PARK_HOLD_RUN)/run.log

# Both runs at once, each with its log
park-hold-held: $(BENCH_KIT_CELLS)
	rm -rf $(PARK_HOLD_HELD)
	mkdir -p $(PARK_HOLD_HELD_RTL)
	$(GIT) archive $(PARK_HOLD_HELD_COMMIT) rtl design.json | tar -x -C $(PARK_HOLD_HELD_RTL)
	$(BENCH_NICE) $(VERILATE_BENCH) -DVH_SLOTS=$(PARK_HOLD_SLOTS) -Mdir $(PARK_HOLD_HELD)/obj $(BENCH_KIT_CELLS) \
		$$($(PARK_BASE_FILES) $(PARK_HOLD_HELD_RTL)) $(MODEL_FILES) $(BENCH_FILES) -o vh_tb \
		> $(PARK_HOLD_HELD)/build.log 2>&1 || { tail -n 40 $(PARK_HOLD_HELD)/build.log; exit 1; }
	for run in park_hold dr10_park_race; do \
		$(PARK_HOLD_HELD)/obj/vh_tb +test=$$run +period_ns=1.111 > $(PARK_HOLD_HELD)/$$run.log 2>&1 & \
	done; \
	wait
	@for run in park_hold dr10_park_race; do \
		echo "park-hold-held: run $$run on rtl/ of commit $(PARK_HOLD_HELD_COMMIT) at $(PARK_HOLD_SLOTS) slots:"; \
		grep -E '^vh_tb: park hold|^BENCH FAIL at .*park hold' $(PARK_HOLD_HELD)/$$run.log; \
		grep -x -E 'BENCH (PASS|FAIL)' $(PARK_HOLD_HELD)/$$run.log | tail -n 1; \
		held=$$(grep -c -E $(PARK_HOLD_HELD_LINE) $(PARK_HOLD_HELD)/$$run.log); \
		[ "$$held" -eq $(PARK_HOLD_CASES) ] || \
			{ echo "park-hold-held: $$held of $(PARK_HOLD_CASES) cases of run $$run fail with waiters resident"; exit 1; }; \
	done
	@echo "park-hold-held: all $(PARK_HOLD_CASES) cases fail with waiters resident on rtl/ of commit $(PARK_HOLD_HELD_COMMIT), in park_hold and in dr10_park_race, as they must"

park-hold-base: $(BENCH_KIT_CELLS)
	rm -rf $(PARK_HOLD_BASE)
	mkdir -p $(PARK_HOLD_BASE_RTL)
	$(GIT) archive $(PARK_BASE_COMMIT) rtl design.json | tar -x -C $(PARK_HOLD_BASE_RTL)
	$(BENCH_NICE) $(VERILATE_BENCH) -Mdir $(PARK_HOLD_BASE)/obj $(BENCH_KIT_CELLS) $$($(PARK_BASE_FILES) $(PARK_HOLD_BASE_RTL)) \
		$(MODEL_FILES) $(BENCH_FILES) -o vh_tb > $(PARK_HOLD_BASE)/build.log 2>&1 || { tail -n 40 $(PARK_HOLD_BASE)/build.log; exit 1; }
	$(PARK_HOLD_BASE)/obj/vh_tb +test=park_hold +period_ns=1.111 > $(PARK_HOLD_BASE)/run.log 2>&1 || true
	grep -E '^vh_tb: park hold|^BENCH' $(PARK_HOLD_BASE)/run.log
	@left=$$(grep -c -E $(PARK_HOLD_LEFT_LINE) $(PARK_HOLD_BASE)/run.log); \
	worker=$$(grep -c -E $(PARK_HOLD_WORKER_LINE) $(PARK_HOLD_BASE)/run.log); \
	[ "$$left" -eq $(PARK_HOLD_CASES) ] && [ "$$worker" -eq $(PARK_HOLD_CASES) ] || \
		{ echo "park-hold-base: $$left of $(PARK_HOLD_CASES) cases with every waiter out of its slot, $$worker with the further channel's methods"; exit 1; }
	@echo "park-hold-base: in all $(PARK_HOLD_CASES) cases every waiter left its slot and the further channel dispatched on rtl/ of commit $(PARK_BASE_COMMIT)"
