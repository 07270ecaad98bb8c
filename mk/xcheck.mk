# ---------------------------------------------------------------------------
# xcheck.mk : four-state simulation for unknown outputs after reset
# ---------------------------------------------------------------------------

XCHECK_RUN := XCHECK_CARRIER_RTL="$(call RELEASE_SOURCES,$(bsm_carrier_RTL))" XCHECK_TOP_RTL="$(call RELEASE_SOURCES,$(bsm_top_RTL))" SRAM_KIT=$(SRAM_KIT) \
              tests/xcheck/run_xcheck.sh
XCHECK_BAD := tests/cases/xcheck_bad/carrier_regs.patch

.PHONY: xcheck xcheck-bad

xcheck: $(RELEASE_RTL)
	@$(XCHECK_RUN) --out $(RELEASE_DIR)/xcheck

# The check must find the sticky status flags of the bad input unknown.
# Status 2 (the check did not run) fails this target as well.
xcheck-bad: $(RELEASE_RTL)
	@status=0; $(XCHECK_RUN) --out $(RELEASE_DIR)/xcheck/bad --patch $(XCHECK_BAD) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "xcheck-bad: the check did not reject the bad input (status $$status)"; exit 1; \
	fi; \
	echo "xcheck-bad: the check rejects the bad input"
