# CONTINUOUS INTEGRATION
# The test command of the README. Every step must pass; the sign-off runs
# stop CI on SIGNOFF FAIL and pass on PARTIAL (some checks left out) or OPEN.
CI_THREADS = 8

.PHONY: ci ci-signoff ci-early

ci:
	signoff lock
	$(MAKE) lint
	$(MAKE) xreset xreset-bad
	python3 -m unittest discover -s tests -v
	$(MAKE) ci-signoff
	$(MAKE) place check
	$(MAKE) equiv
	$(MAKE) ci-early
	@echo "ci: every step passed"

ci-signoff:
	signoff run signoff/violet_host.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff-ci

ci-early:
	signoff run signoff/violet_host.toml --early $(FLOW)/7_timing_place.def -j $(CI_THREADS) --out build/signoff-early
