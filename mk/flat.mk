# ---------------------------------------------------------------------------
# flat.mk : flat timing of the top with its partitions
# ---------------------------------------------------------------------------

FLAT_DIR    := $(RELEASE_DIR)/flat_timing
FLAT_SRAMS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_INPUTS := $(RELEASE_DIR)/bsm_top/final.v $(RELEASE_DIR)/bsm_top/final.spef \
               $(RELEASE_DIR)/bsm_carrier/final.v $(RELEASE_DIR)/bsm_carrier/final.spef
FLAT_CASE   := tests/cases/flat_timing_bad

.PHONY: flat-timing flat-timing-bad

# ---------------------------------------------------------------------------
# Top and four partition copies
# ---------------------------------------------------------------------------
flat-timing: $(FLAT_INPUTS)
	@FLAT_DESIGN=bsm_top FLAT_PARTITIONS="u_carrier0 u_carrier1 u_carrier2 u_carrier3" \
	    FLAT_NETLISTS="$(RELEASE_DIR)/bsm_top/final.v $(RELEASE_DIR)/bsm_carrier/final.v" \
	    FLAT_TOP_SPEF=$(RELEASE_DIR)/bsm_top/final.spef FLAT_PARTITION_SPEF=$(RELEASE_DIR)/bsm_carrier/final.spef \
	    FLAT_SDC_DIR=constraints/bsm_top FLAT_MODES="func bist shift capture" \
	    MACRO_LIBS="$(FLAT_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	                $(FLAT_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	    THREADS=$(THREADS) scripts/flat_timing.sh $(FLAT_DIR)

# ---------------------------------------------------------------------------
# Check on a bad case
# ---------------------------------------------------------------------------
# The script must reject the bad case on its limits (status 1) and pass the
# same top with the balanced block, so that neither a crash (status 2) nor a
# check that always fails can make this target pass.
FLAT_CASE_RUN := FLAT_DESIGN=flat_top FLAT_PARTITIONS="u_block0 u_block1" \
                 FLAT_SDC_DIR=$(FLAT_CASE) FLAT_MODES=func THREADS=$(THREADS)

flat-timing-bad:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(FLAT_CASE_RUN) FLAT_NETLISTS="$(FLAT_CASE)/top.v $(FLAT_CASE)/block.v" \
	    FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef FLAT_PARTITION_SPEF=$(FLAT_CASE)/block.spef \
	    scripts/flat_timing.sh $(FLAT_DIR)/bad > $(FLAT_DIR)/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(FLAT_DIR)/bad.log; echo "flat-timing-bad: the bad case was not rejected (status $$status)"; exit 1; \
	fi; \
	grep -h -E '^flat_top|FAIL' $(FLAT_DIR)/bad/flat_timing_slow_1p08V_125C.rpt $(FLAT_DIR)/bad/flat_timing_fast_1p32V_m40C.rpt
	@status=0; $(FLAT_CASE_RUN) FLAT_NETLISTS="$(FLAT_CASE)/top.v $(FLAT_CASE)/block_balanced.v" \
	    FLAT_TOP_SPEF=$(FLAT_CASE)/top_balanced.spef FLAT_PARTITION_SPEF=$(FLAT_CASE)/block_balanced.spef \
	    scripts/flat_timing.sh $(FLAT_DIR)/balanced > $(FLAT_DIR)/balanced.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	    cat $(FLAT_DIR)/balanced.log; echo "flat-timing-bad: the balanced variant did not pass (status $$status)"; exit 1; \
	fi
	@echo "flat-timing-bad: the script rejects the bad case and passes the balanced one"
