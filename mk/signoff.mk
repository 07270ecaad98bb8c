# ---------------------------------------------------------------------------
# signoff.mk : whole sign-off of both levels and the project's own checks
# ---------------------------------------------------------------------------

# Every level is built to GDS first. The partition is signed off before the
# top, whose DRC, LVS and levels checks read the partition's passing run on
# the same GDS file. Each level's run is a target of its own, so that with
# `make -j 2 signoff` the partition's run goes on beside the top's flow.
# Each step runs even when one before it fails (a run's exit status is
# kept in a file), and the target fails at the end if any did. The own
# checks and the hand-off views follow on the same databases, and each
# level's release run follows its own passing run. `make signoff` signs
# off release 2.0; `make signoff-1.2`, `make signoff-1.1` and
# `make signoff-1.0` run the earlier releases' sign-off, which fails on
# their tops' scan_en timing in shift (signoff/pending).
#
# SIGNOFF_JOBS is the cores of each sign-off run. The top's DRC decks run
# side by side within it, and their memory grows with their number: a run
# of the top's decks beside a second DRC run was stopped by the kernel's
# out-of-memory killer on this machine (47 GB). The top's whole run at six
# cores used at most 17.2 GB and took 96 minutes (run top-enable).
SIGNOFF_JOBS   ?= 6
SIGNOFF_CHECKS := flat-timing check-physical check-ir-scaled scan-shift-carrier scan-shift-top \
                  bist-final xcheck handoff

# Release 2.0 is signed off on its own build in build/rev2, release 1.2 on
# ECO 2's, release 1.1 on ECO 1's, whose top is release 1.0's top read with
# the ECO partition. `make signoff` signs off release 2.0; releases 1.2, 1.1
# and 1.0 keep their own targets.
ifeq ($(RELEASE),2.0)
SIGNOFF_CARRIER_INPUTS := $(REV2_CARRIER)/final.gds $(REV2_ABSTRACT)/bsm_carrier.lef $(ECO1_CARRIER)/1_synth.v \
                          $(ECO1_DIR)/bsm_carrier_start.ok
SIGNOFF_TOP_INPUTS     := $(REV2_TOP)/final.gds $(ECO1_TOP)/1_synth.v $(ECO1_DIR)/bsm_top_start.ok \
                          $(RELEASE_DIR)/release_bsm_carrier.status
SIGNOFF_CHECKS         += rev2-pictures rev2-trees masks-rev2 group-latency-rev2 antenna-strict antenna-strict-top \
                          antenna-strict-bad tm2-space tm2-space-bad
# The partition's release run ends before the top's run starts, so that it
# never runs beside the top's DRC.
else ifeq ($(RELEASE),1.2)
SIGNOFF_CARRIER_INPUTS := $(ECO2_CARRIER)/final.gds $(ECO2_CARRIER)/abstract/bsm_carrier.lef $(ECO1_CARRIER)/1_synth.v
SIGNOFF_TOP_INPUTS     := $(ECO2_TOP)/final.gds $(ECO1_TOP)/1_synth.v
SIGNOFF_CHECKS         += masks-eco2 eco2-picture group-latency
else ifeq ($(RELEASE),1.1)
SIGNOFF_CARRIER_INPUTS := $(ECO1_CARRIER)/final.gds $(ECO1_CARRIER)/abstract/bsm_carrier.lef $(ECO1_CARRIER)/1_synth.v
SIGNOFF_TOP_INPUTS     := $(ECO1_TOP)/final.gds $(ECO1_TOP)/1_synth.v
SIGNOFF_CHECKS         += masks-eco1 eco1-picture
else
SIGNOFF_CARRIER_INPUTS := $(bsm_carrier_DIR)/final.gds $(ABSTRACT)/bsm_carrier.lef
SIGNOFF_TOP_INPUTS     := $(bsm_top_DIR)/final.gds
endif

$(RELEASE_DIR)/signoff_bsm_carrier.status: $(SIGNOFF_CARRIER_INPUTS) FORCE
$(RELEASE_DIR)/signoff_bsm_top.status: $(RELEASE_DIR)/signoff_bsm_carrier.status $(SIGNOFF_TOP_INPUTS) FORCE
$(RELEASE_DIR)/checks.status $(foreach level,$(LEVELS),$(RELEASE_DIR)/release_$(level).status): FORCE

$(RELEASE_DIR)/signoff_%.status:
	@echo "$*$(RELEASE_SUFFIX): signoff run (-j $(SIGNOFF_JOBS))"
	@status=0; \
	signoff run signoff/$*$(RELEASE_SUFFIX).toml -j $(SIGNOFF_JOBS) --record > $(RELEASE_DIR)/signoff_$*.log 2>&1 || status=$$?; \
	echo $$status > $@; \
	echo "$*$(RELEASE_SUFFIX): $$(tail -1 $(RELEASE_DIR)/signoff_$*.log)"

# A level's release run follows its own passing run, so that with -j 2 the
# partition's goes on beside the top's run and the top's beside the own
# checks.
$(RELEASE_DIR)/release_%.status: $(RELEASE_DIR)/signoff_%.status
	@status=1; \
	if [ "$$(cat $<)" = 0 ] && tail -1 $(RELEASE_DIR)/signoff_$*.log | grep -q "SIGNOFF PASS"; then \
	    echo "$*$(RELEASE_SUFFIX): signoff run --release (-j $(SIGNOFF_JOBS))"; \
	    status=0; \
	    signoff run signoff/$*$(RELEASE_SUFFIX).toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/$*$(RELEASE_SUFFIX) \
	        > $(RELEASE_DIR)/release_$*.log 2>&1 || status=$$?; \
	    echo "$*$(RELEASE_SUFFIX): $$(tail -1 $(RELEASE_DIR)/release_$*.log)"; \
	else \
	    echo "$*$(RELEASE_SUFFIX): no release run, the level's own run did not pass" > $(RELEASE_DIR)/release_$*.log; \
	fi; \
	echo $$status > $@

# Own checks, each run even when one before it fails
$(RELEASE_DIR)/checks.status: $(foreach level,$(LEVELS),$(RELEASE_DIR)/signoff_$(level).status)
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "$$failed" > $@

.PHONY: signoff signoff-release signoff-1.2 signoff-1.1 signoff-1.0
signoff-release: $(RELEASE_DIR)/checks.status $(foreach level,$(LEVELS),$(RELEASE_DIR)/release_$(level).status)
	@failed="$$(cat $(RELEASE_DIR)/checks.status)"; \
	for level in $(LEVELS); do \
	    [ "$$(cat $(RELEASE_DIR)/signoff_$$level.status)" = 0 ] && tail -1 $(RELEASE_DIR)/signoff_$$level.log | grep -q "SIGNOFF PASS" \
	        || failed="$$failed $$level"; \
	    [ "$$(cat $(RELEASE_DIR)/release_$$level.status)" = 0 ] && tail -1 $(RELEASE_DIR)/release_$$level.log | grep -q "SIGNOFF PASS" \
	        || failed="$$failed $$level-release"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: release $(RELEASE) failed:$$failed"; exit 1; fi; \
	echo "signoff: release $(RELEASE) signed off at both levels, every own check passing, both release runs passing"

signoff:
	@$(MAKE) --no-print-directory signoff-release RELEASE=2.0

signoff-1.2:
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.2

signoff-1.1:
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.1

signoff-1.0:
	@$(MAKE) --no-print-directory signoff-release RELEASE=1.0
