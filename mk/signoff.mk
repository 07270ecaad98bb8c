# ---------------------------------------------------------------------------
# signoff.mk : whole sign-off of both levels and the project's own checks
# ---------------------------------------------------------------------------

# Every level is built to GDS first. The partition is signed off before the
# top, whose DRC, LVS and levels checks read the partition's passing run on
# the same GDS file. Each level's run is a target of its own, so that with
# `make -j 2 signoff` the partition's run goes on beside the top's flow.
# Each step runs even when one before it fails (a run's exit status is
# kept in a file), and the target fails at the end if any did. The hand-off
# views are built last, from the same databases.
#
# SIGNOFF_JOBS is the cores of each sign-off run. The top's DRC decks run
# side by side within it, and their memory grows with their number: a run
# of the top's decks beside a second DRC run was stopped by the kernel's
# out-of-memory killer on this machine (47 GB). The top's whole run at six
# cores used at most 17.2 GB and took 96 minutes (run top-enable).
SIGNOFF_JOBS   ?= 6
SIGNOFF_CHECKS := flat-timing check-physical check-ir-scaled scan-shift-carrier scan-shift-top \
                  bist-final xcheck handoff

$(BUILD)/signoff_bsm_carrier.status: $(bsm_carrier_DIR)/final.gds $(ABSTRACT)/bsm_carrier.lef FORCE
$(BUILD)/signoff_bsm_top.status: $(BUILD)/signoff_bsm_carrier.status $(bsm_top_DIR)/final.gds FORCE

$(BUILD)/signoff_%.status:
	@echo "$*: signoff run (-j $(SIGNOFF_JOBS))"
	@status=0; \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff_$*.log 2>&1 || status=$$?; \
	echo $$status > $@; \
	echo "$*: $$(tail -1 $(BUILD)/signoff_$*.log)"

.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(BUILD)/signoff_$(level).status)
	@failed=""; \
	for level in $(LEVELS); do \
	    [ "$$(cat $(BUILD)/signoff_$$level.status)" = 0 ] && tail -1 $(BUILD)/signoff_$$level.log | grep -q "SIGNOFF PASS" \
	        || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
