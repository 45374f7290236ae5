# MODEL CHECKING
# Rumur comes from the Debian package rumur. Its C is built without -march=native, which
# gcc 12 miscompiles on this machine.
MODEL = build/model
MODEL_SECONDS = 300
MODEL_NICE = nice -n 15
RUMUR = rumur --threads 1 --pack-state off
MODEL_CC = gcc -O2 -mcx16
MODEL_CASES = $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model model-bad model-fault model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is missing"; exit 1; }

# Copies model file $(2) to run folder $(1) with constants set by NAME=VALUE words in $(3),
# then builds the verifier.
define model_build
	@rm -rf $(MODEL)/$(1)
	@mkdir -p $(MODEL)/$(1)
	@cp $(2) $(MODEL)/$(1)/model.m
	@for setting in $(3); do \
		name=$${setting%%=*}; value=$${setting#*=}; \
		grep -q "^  $$name: " $(MODEL)/$(1)/model.m || { echo "model $(1): no constant $$name"; exit 1; }; \
		sed -i -E "s/^(  $$name: )[^;]+;/\1$$value;/" $(MODEL)/$(1)/model.m; \
	done
	@$(RUMUR) $(MODEL)/$(1)/model.m -o $(MODEL)/$(1)/model.c > $(MODEL)/$(1)/rumur.log 2>&1 \
		|| { cat $(MODEL)/$(1)/rumur.log; exit 1; }
	@$(MODEL_NICE) $(MODEL_CC) -o $(MODEL)/$(1)/verifier $(MODEL)/$(1)/model.c -lpthread
endef

# Runs the verifier of folder $(1) into run.log; the exit code goes to run.status
define model_verify
	@cd $(MODEL)/$(1) && { $(MODEL_NICE) timeout $(MODEL_SECONDS) stdbuf -oL ./verifier > run.log 2>&1; echo $$? > run.status; }
endef

# A check passes on exit 0 with no error found
define model_pass
	@echo "model $(1): $(2) $(3)"
	$(call model_build,$(1),$(2),$(3))
	$(call model_verify,$(1))
	@if [ "$$(cat $(MODEL)/$(1)/run.status)" = 124 ]; then \
		echo "model $(1): no result within $(MODEL_SECONDS) s"; exit 1; fi
	@grep -q 'No error found' $(MODEL)/$(1)/run.log && [ "$$(cat $(MODEL)/$(1)/run.status)" = 0 ] \
		|| { tail -n 40 $(MODEL)/$(1)/run.log; echo "model $(1): FAIL, trace in $(MODEL)/$(1)/run.log"; exit 1; }
	@echo "model $(1): pass, $$(grep -E 'states, .* rules fired' $(MODEL)/$(1)/run.log | sed 's/^[[:space:]]*//; s/\.$$//')"
endef

# A broken variant or the known fault must fail with the text that follows "expect: "
define model_fail
	@if [ "$$(cat $(MODEL)/$(1)/run.status)" = 124 ]; then \
		echo "model $(1): no result within $(MODEL_SECONDS) s"; exit 1; fi
	@if [ "$$(cat $(MODEL)/$(1)/run.status)" = 0 ]; then \
		echo 'model $(1): passed, but must fail with: $(2)'; exit 1; fi
	@grep -qF '$(2)' $(MODEL)/$(1)/run.log \
		|| { tail -n 20 $(MODEL)/$(1)/run.log; echo 'model $(1): failed, but not with: $(2)'; exit 1; }
	@echo 'model $(1): fails as it must: $(2)'
	@echo "model $(1): after $$(grep -E 'states, .* rules fired' $(MODEL)/$(1)/run.log | sed 's/^[[:space:]]*//; s/\.$$//'), trace in $(MODEL)/$(1)/run.log"
endef

# CHECKS
# The cycle model at full size (both channels, debug reads and releases of another set)
# runs past five minutes. Each cut below leaves one of these out. The last three let a disable
# meet a wake in flight, with the wake's rule of release 1.1 (M1_FIX true); with releases of
# another set the cycle model's race runs past five minutes. Channels park only with one way;
# in the entries-full runs every parked entry is in use, so a channel parks without one and is
# owed only what its new read and the releases from its new request on give.
# watch-park-disable lets a disable meet a parked channel and its parked entry; with releases
# of another set it runs past five minutes. watch-park-disable-entries-full does the same with a
# channel parked without an entry.
model: model-tools
	$(call model_pass,wake,model/wake.m,)
	$(call model_pass,wake-full-set,model/wake.m,WAYS=1)
	$(call model_pass,wake-entries-full,model/wake.m,WAYS=1 ENTRIES=0)
	$(call model_pass,watch-no-debug,model/watch.m,DEBUG=false)
	$(call model_pass,watch-full-set,model/watch.m,WAYS=1 DEBUG=false)
	$(call model_pass,watch-entries-full,model/watch.m,WAYS=1 DEBUG=false ENTRIES=0)
	$(call model_pass,watch-one-set,model/watch.m,OTHER_SET=false)
	$(call model_pass,watch-one-channel,model/watch.m,CHANNELS=1)
	$(call model_pass,watch-disable,model/watch.m,DEBUG=false DISABLE=true)
	$(call model_pass,wake-disable-race,model/wake.m,DISABLE_RACE=true)
	$(call model_pass,watch-disable-race,model/watch.m,DEBUG=false OTHER_SET=false DISABLE=true DISABLE_RACE=true)
	$(call model_pass,watch-park-disable,model/watch.m,WAYS=1 DEBUG=false OTHER_SET=false DISABLE=true DISABLE_RACE=true)
	$(call model_pass,watch-park-disable-entries-full,model/watch.m,WAYS=1 DEBUG=false OTHER_SET=false DISABLE=true DISABLE_RACE=true ENTRIES=0)
	@echo "model: every check passed"

# BROKEN VARIANTS
# Each patch breaks one rule of the design; its first line names the failure it must give. A
# second line "rumur: FLAGS" adds flags to the verifier's build (the runs of model-hold need one).
model-bad: model-tools
	@test -n "$(MODEL_CASES)" || { echo "model-bad: no cases"; exit 1; }
	@for patch in $(MODEL_CASES); do \
		name=$$(basename $$patch .patch); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-case MODEL_CASE=$$name || exit 1; \
	done
	@echo "model-bad: every variant failed as it must"

MODEL_CASE_FILE = $(shell sed -n 's|^+++ b/||p' tests/cases/$(MODEL_CASE).patch)
MODEL_CASE_EXPECT = $(shell sed -n '1s/^expect: //p' tests/cases/$(MODEL_CASE).patch)
MODEL_CASE_RUMUR = $(shell sed -n '2s/^rumur: //p' tests/cases/$(MODEL_CASE).patch)

.PHONY: model-case
model-case: RUMUR += $(MODEL_CASE_RUMUR)
model-case:
	@test -n '$(MODEL_CASE_EXPECT)' && test -n '$(MODEL_CASE_FILE)' || { echo 'model $(MODEL_CASE): no expect line or no model file'; exit 1; }
	@rm -rf $(MODEL)/patched/$(MODEL_CASE)
	@mkdir -p $(MODEL)/patched/$(MODEL_CASE)
	@cp -r model $(MODEL)/patched/$(MODEL_CASE)/
	@patch -s -d $(MODEL)/patched/$(MODEL_CASE) -p1 < tests/cases/$(MODEL_CASE).patch
	$(call model_build,$(MODEL_CASE),$(MODEL)/patched/$(MODEL_CASE)/$(MODEL_CASE_FILE),)
	$(call model_verify,$(MODEL_CASE))
	$(call model_fail,$(MODEL_CASE),$(MODEL_CASE_EXPECT))

# KNOWN FAULTS
# M-1, release 1.0: with the wake's rule of release 1.0 (M1_FIX false), a disable that meets a
# wake of its channel in flight leaves the channel satisfied. The first two runs let the race in
# and must find it.
# Parked wake, release 1.2: without parked entries (PARK_FIX false), a parked channel woken by a
# release that satisfies it reads its semaphore again, and a later release may have changed the
# word. The last two runs fill the set with one way and must find it.
model-fault: model-tools
	$(call model_build,fault-wake,model/wake.m,DISABLE_RACE=true M1_FIX=false)
	$(call model_verify,fault-wake)
	$(call model_fail,fault-wake,invariant "a satisfied channel was woken from an entry written since its disable" failed)
	$(call model_build,fault-watch,model/watch.m,DEBUG=false DISABLE=true DISABLE_RACE=true M1_FIX=false)
	$(call model_verify,fault-watch)
	$(call model_fail,fault-watch,invariant "a disabled channel is not satisfied" failed)
	$(call model_build,fault-park,model/wake.m,WAYS=1 PARK_FIX=false)
	$(call model_verify,fault-park)
	$(call model_fail,fault-park,invariant "no lost wake" failed)
	$(call model_build,fault-park-watch,model/watch.m,WAYS=1 DEBUG=false PARK_FIX=false)
	$(call model_verify,fault-park-watch)
	$(call model_fail,fault-park-watch,invariant "no lost wake" failed)

# SLOTS HELD BY WAITERS
# Releases and register writes may stop for good (INPUTS_STOP), and every slot must still go
# idle: a failing acquire must leave its slot, so that a channel that does not wait can be
# loaded. model-stop runs this with parked entries free, model-hold with every parked entry in
# use, where a failing acquire on a full set is parked without an entry. Both must pass.
# model_wake_hold_slot and model_watch_hold_slot keep the slot as before and must fail.
.PHONY: model-stop model-hold

# A block left quiet after the inputs stop repeats its state, which the default deadlock check
# reports, so these runs report only a state with no rule enabled
model-stop model-hold: RUMUR += --deadlock-detection stuck

model-stop: model-tools
	$(call model_pass,wake-stop,model/wake.m,SLOTS=1 WAYS=1 INPUTS_STOP=true)
	$(call model_pass,watch-stop,model/watch.m,WAYS=1 DEBUG=false INPUTS_STOP=true)

model-hold: model-tools
	$(call model_pass,wake-hold,model/wake.m,SLOTS=1 WAYS=1 ENTRIES=0 INPUTS_STOP=true)
	$(call model_pass,watch-hold,model/watch.m,WAYS=1 DEBUG=false ENTRIES=0 INPUTS_STOP=true)
