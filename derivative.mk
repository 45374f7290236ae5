# DERIVATIVE violet_host8
# SLOTS = 8 and 17 macros. Its design file gives the top, the defines and the RTL files;
# synthesis runs tools/synth.tcl with release 1.x's settings, into a folder of its own.
V8_DESIGN = designs/violet_host8.json
V8_FLOW = build/v8/flow
V8_TOP = $(shell python3 scripts/design_list.py top --design $(V8_DESIGN))
V8_DEFINES = $(shell python3 scripts/design_list.py defines --design $(V8_DESIGN))
V8_FILES = $(shell python3 scripts/design_list.py files --design $(V8_DESIGN))

.PHONY: v8-lint v8-synth v8-outline

v8-lint:
	$(MAKE) --no-print-directory lint LINT_TOP=$(V8_TOP) LINT_DEFINES="$(V8_DEFINES)" RTL_FILES="$(V8_FILES)"

v8-synth:
	$(MAKE) --no-print-directory $(V8_FLOW)/1_synth.v $(V8_FLOW)/cells_by_unit.txt FLOW=$(V8_FLOW) \
		DESIGN_TOP=$(V8_TOP) DESIGN_DEFINES="$(V8_DEFINES)" DESIGN_FILES="$(V8_FILES)"

# The outline as the floorplan stage computes it, from the synthesised netlist
v8-outline: v8-synth
	python3 scripts/outline.py $(V8_FLOW)/1_synth.v > $(V8_FLOW)/outline.txt
	cat $(V8_FLOW)/outline.txt

include v8_flow.mk
