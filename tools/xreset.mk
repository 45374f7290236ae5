# FOUR-STATE RESET CHECK
# Poppy runs tb/reset_x_tb.sv from an all-unknown start: no control output may be unknown
# after reset, and none may offer or take a transfer during reset.
# The clock gate takes the kit's own cell model, read in place from the platform.
XRESET = build/xreset
XRESET_SIM = poppy sim --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps --cache $(XRESET)/cache
XRESET_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XRESET_TOP = reset_x_tb
XRESET_BAD = tests/cases/xreset_bad_top.sv

.PHONY: xreset xreset-bad

# Source list: RTL in design.json's order, macro models, bench, then the kit's cells.
# The kit file goes last, because its timescale would otherwise carry into the RTL.
define xreset_sources
	mkdir -p $(XRESET)
	test -f $(XRESET_KIT_CELLS) || { echo "xreset: missing kit cell models $(XRESET_KIT_CELLS)"; exit 1; }
	python3 scripts/design_list.py files > $(XRESET)/sources.f
	python3 scripts/design_list.py models >> $(XRESET)/sources.f
	echo tb/reset_x_tb.sv >> $(XRESET)/sources.f
	echo "-v $(XRESET_KIT_CELLS)" >> $(XRESET)/sources.f
endef

# Passes on exit 0 with the bench's own PASS line
xreset:
	$(xreset_sources)
	$(XRESET_SIM) -f $(XRESET)/sources.f --top $(XRESET_TOP) > $(XRESET)/xreset.log 2>&1 \
		|| { tail -n 30 $(XRESET)/xreset.log; echo "xreset: the run failed"; exit 1; }
	grep -qx 'XRESET PASS' $(XRESET)/xreset.log \
		|| { tail -n 30 $(XRESET)/xreset.log; echo "xreset: no XRESET PASS"; exit 1; }
	grep '^XRESET' $(XRESET)/xreset.log

# The bad wrapper must fail on both of its faults, and a run from zeros must fail
xreset-bad:
	$(xreset_sources)
	! $(XRESET_SIM) -f $(XRESET)/sources.f $(XRESET_BAD) +define+XRESET_DUT=xreset_bad_top \
		--top $(XRESET_TOP) > $(XRESET)/xreset_bad.log 2>&1
	grep -qx 'XRESET FAIL' $(XRESET)/xreset_bad.log \
		|| { tail -n 30 $(XRESET)/xreset_bad.log; echo "xreset-bad: no XRESET FAIL"; exit 1; }
	grep -q 'reg_err is x after reset' $(XRESET)/xreset_bad.log \
		|| { echo "xreset-bad: the unknown reg_err was not caught"; exit 1; }
	grep -q 'db_ready is 1 during reset' $(XRESET)/xreset_bad.log \
		|| { echo "xreset-bad: db_ready during reset was not caught"; exit 1; }
	# Registers started at 0 instead of X: the bench must refuse the run
	! $(XRESET_SIM) --x-initial 0 -f $(XRESET)/sources.f --top $(XRESET_TOP) > $(XRESET)/xreset_zero_start.log 2>&1
	grep -qx 'XRESET FAIL' $(XRESET)/xreset_zero_start.log \
		|| { tail -n 30 $(XRESET)/xreset_zero_start.log; echo "xreset-bad: no XRESET FAIL from a zero start"; exit 1; }
	grep -q 'registers did not start at X' $(XRESET)/xreset_zero_start.log \
		|| { echo "xreset-bad: the zero start was not caught"; exit 1; }
	@echo "xreset-bad: the check failed the bad wrapper and the zero start, as it must"
