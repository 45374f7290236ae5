# CONTINUOUS INTEGRATION
# The test command of the README. Every step must pass; the sign-off runs
# stop CI on SIGNOFF FAIL and pass on PARTIAL (some checks left out) or OPEN.
# The sign-off command's bench checks and the layout steps run side by side: the
# first reads rtl/ and the bench, the second writes build/flow.
# Their threads add up to the machine's 15 cores. The layout side, the shorter (4 min 55 s
# against 9 min 30 s in CI on commit 27b1fea), then runs the full race sweeps on rtl/
# (make race-sweeps: 4 threads, build/race-sweeps).
CI_THREADS = 7
CI_FLOW_THREADS = 8
CI_LOGS = build/ci

.PHONY: ci ci-signoff ci-signoff-v8 ci-early ci-layout ci-side-by-side

ci:
	signoff lock
	$(MAKE) lint
	$(MAKE) v8-lint
	$(MAKE) xreset xreset-bad
	python3 -m unittest discover -s tests -v
	$(MAKE) ci-side-by-side
	@echo "ci: every step passed"

# Each side's log is printed when both have ended; either failing fails CI.
ci-side-by-side:
	mkdir -p $(CI_LOGS)
	rm -f $(CI_LOGS)/signoff.status $(CI_LOGS)/signoff-v8.status $(CI_LOGS)/layout.status
	{ $(MAKE) ci-signoff > $(CI_LOGS)/signoff.log 2>&1; echo $$? > $(CI_LOGS)/signoff.status; } & \
	{ $(MAKE) ci-signoff-v8 > $(CI_LOGS)/signoff-v8.log 2>&1; echo $$? > $(CI_LOGS)/signoff-v8.status; } & \
	{ $(MAKE) ci-layout > $(CI_LOGS)/layout.log 2>&1; echo $$? > $(CI_LOGS)/layout.status; } & \
	wait
	cat $(CI_LOGS)/signoff.log $(CI_LOGS)/signoff-v8.log $(CI_LOGS)/layout.log
	test "$$(cat $(CI_LOGS)/signoff.status)" = 0 || { echo "ci: the sign-off bench checks failed"; exit 1; }
	test "$$(cat $(CI_LOGS)/signoff-v8.status)" = 0 || { echo "ci: the sign-off bench checks of violet_host8 failed"; exit 1; }
	test "$$(cat $(CI_LOGS)/layout.status)" = 0 || { echo "ci: the layout steps failed"; exit 1; }

ci-signoff:
	date -u +"ci-signoff start %T"
	signoff run signoff/violet_host.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff-ci
	date -u +"ci-signoff end %T"

ci-signoff-v8:
	date -u +"ci-signoff-v8 start %T"
	signoff run signoff/violet_host8.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff-ci-v8
	date -u +"ci-signoff-v8 bench end %T"
	$(MAKE) v8a-place v8a-check FLOW_THREADS=$(CI_FLOW_THREADS)
	signoff run signoff/violet_host8.toml --early build/v8a/flow/7_timing_place.def -j $(CI_THREADS) --out build/signoff-early-v8
	date -u +"ci-signoff-v8 end %T"

ci-layout:
	date -u +"ci-layout start %T"
	$(MAKE) place check FLOW_THREADS=$(CI_FLOW_THREADS)
	date -u +"ci-layout placed %T"
	$(MAKE) equiv
	$(MAKE) ci-early FLOW_THREADS=$(CI_FLOW_THREADS)
	date -u +"ci-layout early run ended %T"
	$(MAKE) race-sweeps
	date -u +"ci-layout end %T"

ci-early:
	signoff run signoff/violet_host.toml --early $(FLOW)/7_timing_place.def -j $(CI_THREADS) --out build/signoff-early
