# SCAN FLUSH
# A pattern through every scan chain of a routed or stitched netlist, in shift mode.
# make flush FLUSH_DB=D.odb FLUSH_CHAINS=scan_chains.txt; make flush-broken on the same inputs.
FLUSH_DB ?= $(FLOW)/$(ROUTED_STAGE).odb
FLUSH_CHAINS ?= $(FLOW)/scan_chains.txt
FLUSH_DIR ?= build/flush
FLUSH_THREADS = 4
# Width of scan_in
FLUSH_PORTS = 16
# Wall clock of one simulation, in s
FLUSH_TIMEOUT = 1800
# Output delay of the flop and latch models, in ps (scripts/flush_models.py)
FLUSH_CLOCK_TO_Q = 50

FLUSH_NETLIST = $(FLUSH_DIR)/netlist.v
FLUSH_EXPECT = $(FLUSH_DIR)/flush_chains.svh
FLUSH_CELLS = $(FLUSH_DIR)/cells.f
FLUSH_BENCH = tb/scan_flush_tb.sv
FLUSH_MACRO_MODELS = $(shell python3 scripts/design_list.py models)
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# Poppy runs the netlist from X with the kit's cell models and no specify blocks.
FLUSH_SIMULATOR = timeout $(FLUSH_TIMEOUT) poppy sim -nospecify --threads $(FLUSH_THREADS) \
	--build-threads $(FLUSH_THREADS) --top scan_flush_tb -I $(FLUSH_DIR)

# Bad inputs: the mode of tests/cases/break_chain.py and the chain it breaks.
FLUSH_BROKEN_CHAIN_skip = 5
FLUSH_BROKEN_CHAIN_cross = 11
FLUSH_BROKEN_CHAIN_drop = 3

.PHONY: flush flush-broken

# NETLIST
$(FLUSH_DIR)/netlist.stamp: FORCE
	@$(STAMP) $@ $(FLUSH_DB) flow/write_flush_netlist.tcl $(SETTINGS) --value "$(FLUSH_DB)"

# The database is read as it is; make does not bring the flow up to date for it.
$(FLUSH_NETLIST): FLOW_THREADS = $(FLUSH_THREADS)
$(FLUSH_NETLIST): $(FLUSH_DIR)/netlist.stamp
	INPUT_DB=$(FLUSH_DB) OUTPUT_NETLIST=$@ \
	$(call run_logged,$(LAYOUT) flow/write_flush_netlist.tcl,$(FLUSH_DIR)/write_netlist.log)

# EXPECTATIONS AND CELL MODELS
$(FLUSH_DIR)/chains.stamp: FORCE
	@$(STAMP) $@ $(FLUSH_CHAINS) --value "$(FLUSH_CHAINS) $(FLUSH_PORTS)"

$(FLUSH_EXPECT): $(FLUSH_DIR)/chains.stamp $(FLUSH_NETLIST) scripts/flush_expect.py
	python3 scripts/flush_expect.py $(FLUSH_CHAINS) --netlist $(FLUSH_NETLIST) --ports $(FLUSH_PORTS) --out $@

$(FLUSH_CELLS): scripts/flush_models.py
	python3 scripts/flush_models.py $(KIT_CELL_MODELS) --out $(FLUSH_DIR)/cells \
		--clock-to-q-ps $(FLUSH_CLOCK_TO_Q) --list $@

# Runs the flush on a netlist into a log; the shell variable status keeps the exit code.
define run_flush
	@echo "flush: $(1)"
	@start=$$(date +%s); \
	$(FLUSH_SIMULATOR) -f $(FLUSH_CELLS) $(FLUSH_MACRO_MODELS) $(1) $(FLUSH_BENCH) > $(2) 2>&1; \
	status=$$?; \
	cat $(2); \
	echo "flush: exit $$status in $$(( $$(date +%s) - start )) s"; \
	python3 scripts/flush_verdict.py $(2) --exit-code $$status --chains $(FLUSH_PORTS) $(3)
endef

flush: $(FLUSH_NETLIST) $(FLUSH_EXPECT) $(FLUSH_CELLS) $(FLUSH_BENCH)
	$(call run_flush,$(FLUSH_NETLIST),$(FLUSH_DIR)/flush.log)

# BAD INPUTS
$(FLUSH_DIR)/broken_%.v: $(FLUSH_NETLIST) $(FLUSH_DIR)/chains.stamp tests/cases/break_chain.py
	python3 tests/cases/break_chain.py --chains $(FLUSH_CHAINS) --netlist $(FLUSH_NETLIST) \
		--mode $* --chain $(FLUSH_BROKEN_CHAIN_$*) --out $@

$(FLUSH_DIR)/broken_drop.txt: $(FLUSH_DIR)/chains.stamp tests/cases/break_chain.py
	python3 tests/cases/break_chain.py --chains $(FLUSH_CHAINS) --mode drop \
		--chain $(FLUSH_BROKEN_CHAIN_drop) --out $@

# Each broken netlist must fail on its chain alone, and the chain list that lost a flop must
# be refused before any simulation.
flush-broken: $(FLUSH_DIR)/broken_skip.v $(FLUSH_DIR)/broken_cross.v $(FLUSH_DIR)/broken_drop.txt \
		$(FLUSH_EXPECT) $(FLUSH_CELLS) $(FLUSH_BENCH)
	$(call run_flush,$(FLUSH_DIR)/broken_skip.v,$(FLUSH_DIR)/broken_skip.log,--broken-chain $(FLUSH_BROKEN_CHAIN_skip))
	$(call run_flush,$(FLUSH_DIR)/broken_cross.v,$(FLUSH_DIR)/broken_cross.log,--broken-chain $(FLUSH_BROKEN_CHAIN_cross))
	@if python3 scripts/flush_expect.py $(FLUSH_DIR)/broken_drop.txt --netlist $(FLUSH_NETLIST) \
		--ports $(FLUSH_PORTS) --out $(FLUSH_DIR)/broken_drop.svh > $(FLUSH_DIR)/broken_drop.log 2>&1; then \
		echo "FAIL flush-broken: a chain list without one flop was taken"; \
		exit 1; \
	fi
	@cat $(FLUSH_DIR)/broken_drop.log
	@grep -q "scan flops in no chain" $(FLUSH_DIR)/broken_drop.log
	@echo "PASS flush-broken: every bad input failed"
