# DRC WINDOWS
# The sign-off command runs the flow's deck on a draw of the die's 10 um windows, one draw a seed,
# and favours windows with more wires. `make drc-draw SEED=N` runs one draw on the layout of the
# whole sign-off run into build/drc-seedN. `make drc-windows` lists the windows that the draws
# checked. `make drc-rest` runs the flow's deck on the windows that no draw checked
# (scripts/drc_rest.py), and `make drc-rest-bad` shows that it fails on a wire it must flag.
# Draw folders are lost with build/, so both read the committed list of earlier draws as well.
DRC_THREADS = 4
DRC_DEF = $(FLOW)/$(FINAL_STAGE).def
DRC_GDS = $(FLOW)/violet_host.gds
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_LEF_FOLDER = $(FLOW_HOME)/platforms/asap7/lef
DRC_DRAWS = $(wildcard build/signoff/violet_host/drc) $(shell ls -dv build/drc-seed*/drc 2>/dev/null)
DRC_REST = build/drc-rest
DRC_RECORD = runs/drc-windows-release-1.1.txt
# The bad wire goes inside window 13,10 (x 129.6 to 139.6 um, y 96.0 to 105.6 um).
DRC_BAD_WINDOW = 13,10
DRC_BAD_AT = 133.0 101.0

.PHONY: drc-draw drc-windows drc-rest drc-rest-bad
drc-draw:
	test -n "$(SEED)"
	signoff run signoff/violet_host.toml -D layout=$(FINAL_STAGE) -D synth=eco-synth --only drc \
		--seed $(SEED) -j $(DRC_THREADS) --out build/drc-seed$(SEED)

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_DEF) --record $(DRC_RECORD) \
		--title "DRC windows of $(DRC_GDS) (sha256 $$(sha256sum $(DRC_GDS) | cut -c1-8)), written by make drc-windows (scripts/drc_windows.py) from the draws' drc folders; a draw whose folder is gone is carried from $(DRC_RECORD)" \
		$(DRC_DRAWS) > build/drc-windows.txt
	tail -3 build/drc-windows.txt

drc-rest:
	rm -rf $(DRC_REST)
	$(PYTHON_EXE) scripts/drc_rest.py --gds $(DRC_GDS) --def $(DRC_DEF) --deck $(DRC_DECK) \
		--lef-folder $(DRC_LEF_FOLDER) --out $(DRC_REST) -j $(DRC_THREADS) \
		--record $(DRC_RECORD) $(DRC_DRAWS) \
		> $(DRC_REST).txt
	cat $(DRC_REST).txt

drc-rest-bad:
	rm -rf $(DRC_REST)-bad
	mkdir -p $(DRC_REST)-bad
	$(PYTHON_EXE) tests/cases/drc_sliver.py $(DRC_GDS) $(DRC_REST)-bad/sliver.gds --at $(DRC_BAD_AT)
	if $(PYTHON_EXE) scripts/drc_rest.py --gds $(DRC_REST)-bad/sliver.gds --def $(DRC_DEF) \
		--deck $(DRC_DECK) --lef-folder $(DRC_LEF_FOLDER) --out $(DRC_REST)-bad/run -j 1 \
		--window $(DRC_BAD_WINDOW) --record $(DRC_RECORD) $(DRC_DRAWS) > $(DRC_REST)-bad.txt 2>&1; then \
		echo "FAIL drc-rest-bad: drc_rest.py passed a 10 nm M2 wire"; exit 1; fi
	grep -q "^FAIL drc_rest: .*M2\." $(DRC_REST)-bad.txt
	cat $(DRC_REST)-bad.txt
