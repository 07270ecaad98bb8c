# ---------------------------------------------------------------------------
# gds_checks.mk : kit rules measured on the GDS that the sign-off's decks
# do not show
# ---------------------------------------------------------------------------
# antenna-strict runs the kit's antenna deck with a driver or diode counted
# only from the metal that joins it (scripts/antenna_strict.py) on the
# partition's GDS, with the metal and gates inside the SRAMs; tm2-space
# measures TopMetal2's space beside a wide line (TM2.bR, a recommended rule
# that the kit's deck writes so that it finds no error on two 40 um lines
# 4.0 um apart) on the top's GDS (scripts/tm2_wide_space.py). Both read the
# release selected by RELEASE, and each is shown failing on a bad case
# written by tests/cases/antenna_bad and tests/cases/tm2_bad.
# antenna-strict-top runs the same deck on the whole top GDS, the
# partitions' cells included (about 40 minutes at 3 threads).
GDS_CHECKS_DIR     := $(RELEASE_DIR)/reports/gds_checks
ANTENNA_THREADS    ?= 4

.PHONY: antenna-strict antenna-strict-top antenna-strict-bad tm2-space tm2-space-bad

antenna-strict: $(RELEASE_DIR)/bsm_carrier/final.gds scripts/antenna_strict.py
	@python3 scripts/antenna_strict.py --gds $< --topcell bsm_carrier --out $(GDS_CHECKS_DIR)/antenna_bsm_carrier \
	    --threads $(ANTENNA_THREADS) | grep -v "^rule "

antenna-strict-top: $(RELEASE_DIR)/bsm_top/final.gds scripts/antenna_strict.py
	@python3 scripts/antenna_strict.py --gds $< --topcell bsm_top --out $(GDS_CHECKS_DIR)/antenna_bsm_top \
	    --threads $(ANTENNA_THREADS) | grep -v "^rule "

# The gate on a 144 um2 Metal2 plate fails on Metal2 and above; with a
# diode joined on Metal1 it passes.
antenna-strict-bad: scripts/antenna_strict.py tests/cases/antenna_bad/make_gds.py
	@mkdir -p $(BUILD)/gds_checks_bad
	@python3 tests/cases/antenna_bad/make_gds.py $(BUILD)/gds_checks_bad/antenna_bad.gds > /dev/null
	@python3 tests/cases/antenna_bad/make_gds.py $(BUILD)/gds_checks_bad/antenna_diode.gds diode > /dev/null
	@status=0; python3 scripts/antenna_strict.py --gds $(BUILD)/gds_checks_bad/antenna_bad.gds --topcell antenna_bad \
	    --out $(BUILD)/gds_checks_bad/antenna_bad > $(BUILD)/gds_checks_bad/antenna_bad.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^rule Ant.b_Metal2 *1$$" $(BUILD)/gds_checks_bad/antenna_bad.txt; then \
	    cat $(BUILD)/gds_checks_bad/antenna_bad.txt; echo "antenna_strict did not fail Ant.b_Metal2 on the bad case"; exit 1; fi
	@grep "items FAIL" $(BUILD)/gds_checks_bad/antenna_bad.txt
	@python3 scripts/antenna_strict.py --gds $(BUILD)/gds_checks_bad/antenna_diode.gds --topcell antenna_bad \
	    --out $(BUILD)/gds_checks_bad/antenna_diode | tail -1

tm2-space: $(RELEASE_DIR)/bsm_top/final.gds scripts/tm2_wide_space.py
	@mkdir -p $(GDS_CHECKS_DIR)
	@status=0; python3 scripts/tm2_wide_space.py $< bsm_top > $(GDS_CHECKS_DIR)/tm2_space.txt 2>&1 || status=$$?; \
	cat $(GDS_CHECKS_DIR)/tm2_space.txt; exit $$status

# Two 40 um lines 4.0 um apart fail once; 5.0 um apart they pass.
tm2-space-bad: scripts/tm2_wide_space.py tests/cases/tm2_bad/make_gds.py
	@mkdir -p $(BUILD)/gds_checks_bad
	@python3 tests/cases/tm2_bad/make_gds.py $(BUILD)/gds_checks_bad/tm2_bad.gds > /dev/null
	@python3 tests/cases/tm2_bad/make_gds.py $(BUILD)/gds_checks_bad/tm2_wide.gds wide > /dev/null
	@status=0; python3 scripts/tm2_wide_space.py $(BUILD)/gds_checks_bad/tm2_bad.gds > $(BUILD)/gds_checks_bad/tm2_bad.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q " 1 pairs closer" $(BUILD)/gds_checks_bad/tm2_bad.txt; then \
	    cat $(BUILD)/gds_checks_bad/tm2_bad.txt; echo "tm2_wide_space did not fail once on the bad case"; exit 1; fi
	@tail -1 $(BUILD)/gds_checks_bad/tm2_bad.txt
	@python3 scripts/tm2_wide_space.py $(BUILD)/gds_checks_bad/tm2_wide.gds | tail -1
