# HAND-OFF VIEWS
# handoff-commit copies the abstract, the timing models, the constraints and the pin order to
# HANDOFF_COMMIT; the GDS, netlists and SPEF stay built files.
HANDOFF_DB = $(FLOW)/$(FINAL_STAGE).odb
HANDOFF_GDS = $(FLOW)/violet_host.gds
HANDOFF_DIR = build/handoff/views
HANDOFF_WORK = $(dir $(HANDOFF_DIR))work
HANDOFF_COMMIT = handoff
HANDOFF_THREADS = 4
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
# Ports that the abstract marks USE CLOCK
HANDOFF_CLOCKS = clk regclk

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/violet_host_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/violet_host_$(mode)_$(corner).sdc))
HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))
HANDOFF_NETLISTS = $(HANDOFF_DIR)/violet_host.v $(HANDOFF_DIR)/violet_host_pg.v
HANDOFF_PIN_ORDER = $(HANDOFF_DIR)/feedthrough_pin_order.txt
HANDOFF_COMMITTED = $(HANDOFF_DIR)/violet_host.lef $(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF_PIN_ORDER)
HANDOFF_BUILT_ONLY = $(HANDOFF_DIR)/violet_host.gds $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/violet_host.spef
HANDOFF_VIEWS = $(HANDOFF_COMMITTED) $(HANDOFF_BUILT_ONLY)
HANDOFF_SESSIONS = $(HANDOFF_DIR)/violet_host.lef $(HANDOFF_LIBERTY) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/violet_host.spef \
	$(HANDOFF_ARRIVALS)
HANDOFF_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_CHECKS = scripts/check_handoff.py scripts/check_pin_order.py scripts/feedthrough_pin_order.py \
	scripts/check_portable.py

# TIMING MODEL CHECK
# Each corner's Liberty model against the routed netlist with its SPEF, arc by arc: one session
# a view and corner (flow/timing_model_check.tcl), then scripts/timing_model_check.py, which fails
# where the model's slack on an arc exceeds the netlist's by more than TIMING_MODEL_LIMIT ps, and
# where an arc or a port is in one view only. An arc is a port, its check (setup or hold), the data
# transition at the port, and the launching and capturing clock edges.
# The model, under a top that wires each port straight to its pin, takes the hand-off SDC of its
# corner, whose budgets are those of func.sdc as delays from the clock ports. The netlist is timed
# twice: with constraints/func.sdc, and with the same hand-off SDC as the model, so that the second
# comparison differs in model against netlist only. The first also holds the budgets' conversion:
# func.sdc credits the clock reconvergence at its reference register, which the delays from the
# clock ports cannot carry.
TIMING_MODEL_CORNERS = ss tt ff
TIMING_MODEL_MODE = func
TIMING_MODEL_DB = $(HANDOFF_DB)
TIMING_MODEL_SPEF = $(HANDOFF_DIR)/violet_host.spef
TIMING_MODEL_VIEWS = $(HANDOFF_DIR)
TIMING_MODEL_DIR = $(dir $(HANDOFF_DIR))timing_model
TIMING_MODEL_LIMIT = 2
TIMING_MODEL_TOP = violet_host_model_top
# The models leave rst_n out (flow/handoff_liberty.tcl).
TIMING_MODEL_LEFT_OUT = rst_n
# Ports that neither view times in func, by bus or by bit. Any other port without an arc fails the
# check, and so does one of these with an arc in the model's Liberty file.
# scan_en, scan_in, scan_out: func holds scan_en at 0, and the models carry no arc of them, so
# shift is not compared.
# reg_addr[1:0], rel_addr[1:0]: no loads, by design.
TIMING_MODEL_UNTIMED = scan_en scan_in scan_out reg_addr[0] reg_addr[1] rel_addr[0] rel_addr[1]
# Outputs that func holds at 0 in the netlist (scan_en = 0), held so on the model's pins
TIMING_MODEL_HELD_LOW = scan_out[*]
# Bad inputs, each a case of scripts/faster_arc.py on the SS model, which the check must fail:
# faster_arc, the late clock-to-output arc of db_ready 10 ps faster on both transitions;
# faster_fall_arc, its fall transition alone 10 ps faster, which the least slack of the port hides.
TIMING_MODEL_CASES = tests/cases/timing_model
TIMING_MODEL_FAULTS = faster_arc faster_fall_arc
TIMING_MODEL_FAULT_PORT = db_ready

# SUMMARIES
# One a corner, with the layout, its GDS sum and the commit on the first line; timing-model-record
# copies them into runs/. A GDS sum of TIMING_MODEL_RELEASES names its release.
TIMING_MODEL_LAYOUT = $(if $(filter $(FLOW)/$(FINAL_STAGE).odb,$(TIMING_MODEL_DB)),$(ROUTED_STAGE) with fill ($(TIMING_MODEL_DB)),$(TIMING_MODEL_DB))
TIMING_MODEL_GDS = $(TIMING_MODEL_VIEWS)/violet_host.gds
TIMING_MODEL_RELEASES = --release abaccf99 "release 1.1" --release a9aa3737 "release 1.0"
TIMING_MODEL_SOURCES = flow/timing_model_check.tcl flow/handoff_views.tcl tools/model_check_hook.tcl handoff.mk \
	scripts/timing_model_check.py scripts/timing_model_summary.py scripts/model_wrapper.py $(SETTINGS)
TIMING_MODEL_RECORDS = runs

TIMING_MODEL_REPORTS = $(foreach corner,$(TIMING_MODEL_CORNERS),$(TIMING_MODEL_DIR)/check_$(corner).txt)
TIMING_MODEL_SUMMARIES = $(foreach corner,$(TIMING_MODEL_CORNERS),$(TIMING_MODEL_DIR)/timing-model-$(corner).txt)
TIMING_MODEL_SESSIONS = $(foreach view,netlist_func netlist_handoff model,$(foreach corner,$(TIMING_MODEL_CORNERS),\
	$(TIMING_MODEL_DIR)/$(view)_$(corner).txt)) $(foreach fault,$(TIMING_MODEL_FAULTS),$(TIMING_MODEL_DIR)/$(fault)/model_ss.txt)

# The route stages that make may run on the way keep their thread count; the view sessions
# take fewer, since each is short.
handoff: FLOW_THREADS = $(ROUTE_THREADS)
$(HANDOFF_SESSIONS): private FLOW_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-commit
.SECONDARY: $(HANDOFF_ARRIVALS)

# Fails when a step left one of its files missing or empty.
nonempty = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# The views drop the first line when it only names the writing tool and its build.
unstamped = sed -e '1{/generated-by:/d}' $(1) > $(2)

# CHECKS
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/violet_host.def $(HANDOFF_CHECKS) $(TIMING_MODEL_REPORTS)
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/violet_host.v \
		--power-netlist $(HANDOFF_DIR)/violet_host_pg.v --lef $(HANDOFF_DIR)/violet_host.lef \
		--slow $(HANDOFF_DIR)/violet_host_ss.lib --typical $(HANDOFF_DIR)/violet_host_tt.lib \
		--fast $(HANDOFF_DIR)/violet_host_ff.lib --def $(HANDOFF_WORK)/violet_host.def --pin-order $(HANDOFF_PIN_ORDER) \
		--clocks $(HANDOFF_CLOCKS) \
		> $(HANDOFF_WORK)/check.txt || { cat $(HANDOFF_WORK)/check.txt; exit 1; }
	python3 scripts/check_pin_order.py --def $(HANDOFF_WORK)/violet_host.def --pin-order $(HANDOFF_PIN_ORDER) \
		--cell-lef $(HANDOFF_CELL_LEFS) > $(HANDOFF_WORK)/pin_order.txt || { cat $(HANDOFF_WORK)/pin_order.txt; exit 1; }
	python3 scripts/check_portable.py $(HANDOFF_COMMITTED) > $(HANDOFF_WORK)/portable.txt \
		|| { cat $(HANDOFF_WORK)/portable.txt; exit 1; }
	cat $(HANDOFF_WORK)/check.txt $(HANDOFF_WORK)/pin_order.txt $(HANDOFF_WORK)/portable.txt $(TIMING_MODEL_REPORTS)
	ls -l $(HANDOFF_VIEWS)
	sha256sum $(HANDOFF_BUILT_ONLY) | tee $(HANDOFF_WORK)/sha256.txt

# COMMITTED COPIES
# Taken from the checked views, so that the committed files equal the built ones.
handoff-commit: handoff
	mkdir -p $(HANDOFF_COMMIT)
	cp $(HANDOFF_COMMITTED) $(HANDOFF_COMMIT)/
	python3 scripts/check_portable.py $(addprefix $(HANDOFF_COMMIT)/,$(notdir $(HANDOFF_COMMITTED)))

# ABSTRACT, AND THE DEF FOR THE CHECKS
$(HANDOFF_DIR)/violet_host.lef $(HANDOFF_WORK)/violet_host.def &: $(HANDOFF_DB) flow/handoff_lef.tcl $(SETTINGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	INPUT_DB=$(HANDOFF_DB) OUTPUT_LEF=$(HANDOFF_WORK)/violet_host.lef OUTPUT_DEF=$(HANDOFF_WORK)/violet_host.def \
	CLOCK_PORTS="$(HANDOFF_CLOCKS)" \
	$(call run_logged,$(LAYOUT) flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)
	$(call nonempty,$(HANDOFF_WORK)/violet_host.lef $(HANDOFF_WORK)/violet_host.def)
	$(call unstamped,$(HANDOFF_WORK)/violet_host.lef,$(HANDOFF_DIR)/violet_host.lef)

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
# One session a corner: CORNER is ss, tt or ff.
$(HANDOFF_DIR)/violet_host_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/violet_host.spef $(HANDOFF_WORK)/func_views.sdc \
		flow/handoff_liberty.tcl flow/handoff_views.tcl $(SETTINGS)
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_DIR)/violet_host.spef SDC_FILE=$(HANDOFF_WORK)/func_views.sdc \
	CORNER=$* OUTPUT_LIBERTY=$(HANDOFF_WORK)/violet_host_$*.lib \
	$(call run_logged,$(LAYOUT) flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log)
	$(call nonempty,$(HANDOFF_WORK)/violet_host_$*.lib)
	$(call unstamped,$(HANDOFF_WORK)/violet_host_$*.lib,$@)

# CLOCK ARRIVALS OF THE PORT BUDGETS
# One session a mode and corner. Each lists the register that at_mean_arrival names for each
# clock, with its early and late clock arrival.
$(HANDOFF_WORK)/arrival_func_%.txt: $(HANDOFF_DB) $(HANDOFF_DIR)/violet_host.spef $(FUNC_SDC) \
		flow/handoff_arrival.tcl flow/handoff_views.tcl $(SETTINGS)
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_DIR)/violet_host.spef SDC_FILE=$(FUNC_SDC) CORNER=$* OUTPUT_ARRIVALS=$@ \
	$(call run_logged,$(LAYOUT) flow/handoff_arrival.tcl,$(HANDOFF_WORK)/arrival_func_$*.log)
	$(call nonempty,$@)

$(HANDOFF_WORK)/arrival_shift_%.txt: $(HANDOFF_DB) $(HANDOFF_DIR)/violet_host.spef $(SHIFT_SDC) \
		flow/handoff_arrival.tcl flow/handoff_views.tcl $(SETTINGS)
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_DIR)/violet_host.spef SDC_FILE=$(SHIFT_SDC) CORNER=$* OUTPUT_ARRIVALS=$@ \
	$(call run_logged,$(LAYOUT) flow/handoff_arrival.tcl,$(HANDOFF_WORK)/arrival_shift_$*.log)
	$(call nonempty,$@)

# CONSTRAINTS OF THE TOP
# One SDC a mode and corner, with the port budgets counted from the clock ports.
$(HANDOFF_DIR)/violet_host_func_%.sdc: $(HANDOFF_WORK)/arrival_func_%.txt $(FUNC_SDC) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $(FUNC_SDC) --arrivals $< --corner $* --out $@
	$(call nonempty,$@)

$(HANDOFF_DIR)/violet_host_shift_%.sdc: $(HANDOFF_WORK)/arrival_shift_%.txt $(SHIFT_SDC) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $(SHIFT_SDC) --arrivals $< --corner $* --out $@
	$(call nonempty,$@)

# FEEDTHROUGH PIN ORDER
# Read from the routed DEF, so that it holds where the pins ended.
$(HANDOFF_PIN_ORDER): $(HANDOFF_WORK)/violet_host.def scripts/feedthrough_pin_order.py
	python3 scripts/feedthrough_pin_order.py --def $< --out $@
	$(call nonempty,$@)

# GDS
$(HANDOFF_DIR)/violet_host.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
	$(call nonempty,$@)

# TIMING MODEL CHECK
$(TIMING_MODEL_SESSIONS): private FLOW_THREADS = $(HANDOFF_THREADS)

.PHONY: timing-model-check timing-model-check-bad timing-model-record
.SECONDARY: $(TIMING_MODEL_SESSIONS) $(foreach fault,$(TIMING_MODEL_FAULTS),$(TIMING_MODEL_DIR)/$(fault)/violet_host_ss.lib)

timing-model-check: $(TIMING_MODEL_REPORTS) $(TIMING_MODEL_SUMMARIES)
	cat $^

# The top that holds the model, with the ports of the hand-off netlist
$(TIMING_MODEL_DIR)/wrapper.v: $(TIMING_MODEL_VIEWS)/violet_host.v scripts/model_wrapper.py scripts/check_handoff.py
	mkdir -p $(TIMING_MODEL_DIR)
	python3 scripts/model_wrapper.py --netlist $< --top $(TIMING_MODEL_TOP) --out $@

# Slack of each arc with the netlist at one corner, under func.sdc and under the hand-off SDC
timing_model_netlist = VIEW=netlist CORNER=$(1) MODE=$(TIMING_MODEL_MODE) INPUT_DB=$(TIMING_MODEL_DB) \
	INPUT_SPEF=$(TIMING_MODEL_SPEF) SDC_FILE=$(2) REPORT=$(3) \
	$(call run_logged,$(LAYOUT) flow/timing_model_check.tcl,$(3:.txt=.log))

$(TIMING_MODEL_DIR)/netlist_func_%.txt: $(TIMING_MODEL_DB) $(TIMING_MODEL_SPEF) $(FUNC_SDC) \
		flow/timing_model_check.tcl flow/handoff_views.tcl $(SETTINGS)
	mkdir -p $(TIMING_MODEL_DIR)
	$(call timing_model_netlist,$*,$(FUNC_SDC),$@)
	$(call nonempty,$@)

$(TIMING_MODEL_DIR)/netlist_handoff_%.txt: $(TIMING_MODEL_DB) $(TIMING_MODEL_SPEF) \
		$(TIMING_MODEL_VIEWS)/violet_host_func_%.sdc flow/timing_model_check.tcl flow/handoff_views.tcl $(SETTINGS)
	mkdir -p $(TIMING_MODEL_DIR)
	$(call timing_model_netlist,$*,$(TIMING_MODEL_VIEWS)/violet_host_func_$*.sdc,$@)
	$(call nonempty,$@)

# Slack of each arc with a model (Liberty file $(2)) at one corner
timing_model_model = VIEW=model CORNER=$(1) MODE=$(TIMING_MODEL_MODE) MODEL_LIBERTY=$(2) \
	MODEL_LEF=$(TIMING_MODEL_VIEWS)/violet_host.lef MODEL_CELL=violet_host MODEL_HELD_LOW="$(TIMING_MODEL_HELD_LOW)" \
	WRAPPER_NETLIST=$(TIMING_MODEL_DIR)/wrapper.v WRAPPER_TOP=$(TIMING_MODEL_TOP) \
	SDC_FILE=$(TIMING_MODEL_VIEWS)/violet_host_func_$(1).sdc REPORT=$(3) \
	$(call run_logged,$(LAYOUT) flow/timing_model_check.tcl,$(3:.txt=.log))

$(TIMING_MODEL_DIR)/model_%.txt: $(TIMING_MODEL_VIEWS)/violet_host_%.lib $(TIMING_MODEL_VIEWS)/violet_host.lef \
		$(TIMING_MODEL_VIEWS)/violet_host_func_%.sdc $(TIMING_MODEL_DIR)/wrapper.v flow/timing_model_check.tcl \
		flow/handoff_views.tcl tools/model_check_hook.tcl $(SETTINGS)
	$(call timing_model_model,$*,$<,$@)
	$(call nonempty,$@)

# Both comparisons of one corner. A failed check moves its report to check_CORNER_failed.txt,
# so that make runs it again.
timing_model_listed = --limit $(TIMING_MODEL_LIMIT) --left-out $(TIMING_MODEL_LEFT_OUT) \
	--untimed $(foreach port,$(TIMING_MODEL_UNTIMED),'$(port)')
timing_model_compare = python3 scripts/timing_model_check.py --netlist $(1) --model $(2) --corner $(3) \
	--reference $(4) --liberty $(5) $(timing_model_listed)

$(TIMING_MODEL_DIR)/check_%.txt: $(TIMING_MODEL_DIR)/netlist_func_%.txt $(TIMING_MODEL_DIR)/netlist_handoff_%.txt \
		$(TIMING_MODEL_DIR)/model_%.txt $(TIMING_MODEL_VIEWS)/violet_host_%.lib scripts/timing_model_check.py
	{ $(call timing_model_compare,$<,$(TIMING_MODEL_DIR)/model_$*.txt,$*,"the netlist with func.sdc",\
		$(TIMING_MODEL_VIEWS)/violet_host_$*.lib) && echo && \
	  $(call timing_model_compare,$(TIMING_MODEL_DIR)/netlist_handoff_$*.txt,$(TIMING_MODEL_DIR)/model_$*.txt,$*,\
		"the netlist with the hand-off SDC",$(TIMING_MODEL_VIEWS)/violet_host_$*.lib); } > $@ \
		|| { cat $@; mv $@ $(TIMING_MODEL_DIR)/check_$*_failed.txt; exit 1; }
	rm -f $(TIMING_MODEL_DIR)/check_$*_failed.txt

# Summary of one corner, written anew at each call, since its first line names the commit.
# The comparison under the hand-off SDC gives its headline figures.
$(TIMING_MODEL_DIR)/timing-model-%.txt: $(TIMING_MODEL_DIR)/check_%.txt $(TIMING_MODEL_GDS) \
		scripts/timing_model_summary.py FORCE
	python3 scripts/timing_model_summary.py --model $(TIMING_MODEL_DIR)/model_$*.txt \
		--netlist $(TIMING_MODEL_DIR)/netlist_handoff_$*.txt "the netlist with the hand-off SDC" \
		--netlist $(TIMING_MODEL_DIR)/netlist_func_$*.txt "the netlist with func.sdc" \
		--liberty $(TIMING_MODEL_VIEWS)/violet_host_$*.lib $(timing_model_listed) \
		--target timing-model-check --record-target timing-model-record --layout "$(TIMING_MODEL_LAYOUT)" \
		--gds $(TIMING_MODEL_GDS) $(TIMING_MODEL_RELEASES) --files $(TIMING_MODEL_SOURCES) --out $@ > /dev/null

# COPIES FOR THE RUN RECORD
timing-model-record: timing-model-check
	cp $(TIMING_MODEL_SUMMARIES) $(TIMING_MODEL_RECORDS)/

# BAD INPUTS
# The SS model with one arc changed as the case names
$(TIMING_MODEL_DIR)/%/violet_host_ss.lib: $(TIMING_MODEL_VIEWS)/violet_host_ss.lib $(TIMING_MODEL_CASES)/%.toml \
		scripts/faster_arc.py
	mkdir -p $(dir $@)
	python3 scripts/faster_arc.py --case $(TIMING_MODEL_CASES)/$*.toml --liberty $< --out $@

$(TIMING_MODEL_DIR)/%/model_ss.txt: $(TIMING_MODEL_DIR)/%/violet_host_ss.lib \
		$(TIMING_MODEL_VIEWS)/violet_host.lef $(TIMING_MODEL_VIEWS)/violet_host_func_ss.sdc $(TIMING_MODEL_DIR)/wrapper.v \
		flow/timing_model_check.tcl flow/handoff_views.tcl tools/model_check_hook.tcl $(SETTINGS)
	$(call timing_model_model,ss,$<,$@)
	$(call nonempty,$@)

# The comparison of a bad model with the netlist under the hand-off SDC, which must fail
timing_model_fault = ! $(call timing_model_compare,$(TIMING_MODEL_DIR)/netlist_handoff_ss.txt,\
	$(TIMING_MODEL_DIR)/$(1)/model_ss.txt,ss,"the netlist with the hand-off SDC",$(TIMING_MODEL_DIR)/$(1)/violet_host_ss.lib) \
	> $(TIMING_MODEL_DIR)/$(1)/check_ss.txt

# Passes only when each bad model fails on the arcs that it changed: faster_arc on both setup
# arcs of the port, faster_fall_arc on the fall arc and not the rise arc.
timing-model-check-bad: $(TIMING_MODEL_DIR)/netlist_handoff_ss.txt \
		$(foreach fault,$(TIMING_MODEL_FAULTS),$(TIMING_MODEL_DIR)/$(fault)/model_ss.txt) scripts/timing_model_check.py
	$(call timing_model_fault,faster_arc)
	grep 'FAIL timing model SS: $(TIMING_MODEL_FAULT_PORT) setup rise' $(TIMING_MODEL_DIR)/faster_arc/check_ss.txt
	grep 'FAIL timing model SS: $(TIMING_MODEL_FAULT_PORT) setup fall' $(TIMING_MODEL_DIR)/faster_arc/check_ss.txt
	$(call timing_model_fault,faster_fall_arc)
	grep 'FAIL timing model SS: $(TIMING_MODEL_FAULT_PORT) setup fall' $(TIMING_MODEL_DIR)/faster_fall_arc/check_ss.txt
	! grep 'FAIL timing model SS: $(TIMING_MODEL_FAULT_PORT) setup rise' $(TIMING_MODEL_DIR)/faster_fall_arc/check_ss.txt
	grep -h 'by port' $(TIMING_MODEL_DIR)/faster_arc/check_ss.txt $(TIMING_MODEL_DIR)/faster_fall_arc/check_ss.txt
	@echo "timing-model-check-bad: the check failed both models on the arcs that they changed, as it must"

# HAND-OFF NETLIST AGAINST THE SIGN-OFF COMMAND'S
# The sign-off command exports the layout into its own folder when it runs a check that reads
# the final netlist, such as --only structure; HANDOFF_SIGNOFF_LAYOUT names that folder's layout/.
# Both netlists are compared by ports, cells and connections; taps and fillers may stand in the
# netlist with supplies only.
HANDOFF_SIGNOFF_LAYOUT = build/signoff-structure/layout
HANDOFF_PHYSICAL_ONLY = 'TAPCELL_*' 'FILLER*'

.PHONY: handoff-netlist-check
handoff-netlist-check: $(HANDOFF_NETLISTS) scripts/compare_netlists.py
	python3 scripts/compare_netlists.py $(HANDOFF_DIR)/violet_host.v $(HANDOFF_SIGNOFF_LAYOUT)/final.v \
		> $(HANDOFF_WORK)/netlist_check.txt || { cat $(HANDOFF_WORK)/netlist_check.txt; exit 1; }
	python3 scripts/compare_netlists.py $(HANDOFF_DIR)/violet_host_pg.v $(HANDOFF_SIGNOFF_LAYOUT)/final.pg.v \
		--physical-only $(HANDOFF_PHYSICAL_ONLY) > $(HANDOFF_WORK)/netlist_pg_check.txt \
		|| { cat $(HANDOFF_WORK)/netlist_pg_check.txt; exit 1; }
	cat $(HANDOFF_WORK)/netlist_check.txt $(HANDOFF_WORK)/netlist_pg_check.txt

# LIBERTY CHANGES
# The largest change of each kind of arc by interface, between the committed models and the built ones.
.PHONY: handoff-liberty-changes
handoff-liberty-changes: $(HANDOFF_LIBERTY) scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --old $(HANDOFF_COMMIT) --new $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) \
		> $(HANDOFF_WORK)/liberty_changes.txt || { cat $(HANDOFF_WORK)/liberty_changes.txt; exit 1; }
	cat $(HANDOFF_WORK)/liberty_changes.txt
