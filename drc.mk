# DRC WINDOWS
# The sign-off command runs the flow's deck on a draw of the die's 10 um windows, one draw a seed,
# and favours windows with more wires. `make drc-draw SEED=N` runs one draw on the layout of the
# whole sign-off run into build/drc-seedN. `make drc-windows` lists the windows that the draws
# checked, the windows that each draw added, and where the windows that no draw checked lie.
# Draw folders are lost with build/, so it reads the committed list of earlier draws as well.
DRC_THREADS = 4
DRC_DEF = $(FLOW)/$(FINAL_STAGE).def
DRC_GDS = $(FLOW)/violet_host.gds
DRC_LEF_FOLDER = $(FLOW_HOME)/platforms/asap7/lef
DRC_DRAWS = $(wildcard build/signoff/violet_host/drc) $(shell ls -dv build/drc-seed*/drc 2>/dev/null)
# The committed list of the draws on release 1.4's layout; release 1.1's and 1.3's draws are in
# runs/drc-windows-release-1.1.txt and runs/drc-windows-release-1.3.txt, of other layouts.
DRC_RECORD = runs/drc-windows-release-1.4.txt

.PHONY: drc-draw drc-windows
drc-draw:
	test -n "$(SEED)"
	signoff run signoff/violet_host.toml -D layout=$(FINAL_STAGE) --only drc \
		--seed $(SEED) -j $(DRC_THREADS) --out build/drc-seed$(SEED)

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_DEF) $(if $(wildcard $(DRC_RECORD)),--record $(DRC_RECORD)) \
		$(foreach macro,$(MACROS),--lef $(DRC_LEF_FOLDER)/$(macro).lef) \
		--title "DRC windows of $(DRC_GDS) (sha256 $$(sha256sum $(DRC_GDS) | cut -c1-8)), written by make drc-windows (scripts/drc_windows.py) from the draws' drc folders; a draw whose folder is gone is carried from $(DRC_RECORD)" \
		$(DRC_DRAWS) > build/drc-windows.txt
	tail -n 56 build/drc-windows.txt

# M4 spacing at the macros' pins, which the draws rarely reach: every pair of facing edges under
# 40 nm near a macro pin must lie on the macro's own pins, not on routed metal.
.PHONY: macro-pin-spacing
macro-pin-spacing:
	echo "M4 spacing at the macro pins of $(DRC_GDS) (sha256 $$(sha256sum $(DRC_GDS) | cut -c1-8)), written by make macro-pin-spacing (scripts/macro_pin_spacing.py)" \
		> build/macro-pin-spacing.txt
	$(PYTHON_EXE) scripts/macro_pin_spacing.py --gds $(DRC_GDS) --def $(DRC_DEF) \
		$(foreach macro,$(MACROS),--lef $(DRC_LEF_FOLDER)/$(macro).lef) >> build/macro-pin-spacing.txt \
		|| { cat build/macro-pin-spacing.txt; exit 1; }
	cat build/macro-pin-spacing.txt
