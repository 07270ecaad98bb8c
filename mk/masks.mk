# ---------------------------------------------------------------------------
# masks.mk : mask comparison of release 1.1 against release 1.0
# ---------------------------------------------------------------------------

MASK_DIFF     := scripts/eco/mask_diff.py
MASKS_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_THREADS := 4
MASKS_REPORTS := $(BUILD)/eco1/reports
MASKS_ECO1    := $(foreach level,$(LEVELS),$(MASKS_REPORTS)/masks_$(level).txt)
MASKS_CASE    := tests/cases/masks_bad
MASKS_BAD_OUT := $(BUILD)/eco1/masks_bad

# old GDS, new GDS, report
mask_diff = klayout -zz -rd old=$(1) -rd new=$(2) -rd report=$(3) -rd layers=$(MASKS_LAYERS) \
            -rd threads=$(MASKS_THREADS) -r $(MASK_DIFF)

.PHONY: masks-eco1 masks-bad

# ---------------------------------------------------------------------------
# Release 1.1 against release 1.0
# ---------------------------------------------------------------------------
# A level passes when no base layer differs. The report of a level that
# fails is left as its .part file, so that the next run compares again.
masks-eco1: $(MASKS_ECO1)

$(MASKS_ECO1): $(MASKS_REPORTS)/masks_%.txt: $(BUILD)/%/final.gds $(BUILD)/eco1/%/final.gds $(MASK_DIFF) $(MASKS_LAYERS)
	@mkdir -p $(@D) && rm -f $@
	@echo "$*: masks of release 1.1 against release 1.0"
	@$(call mask_diff,$(word 1,$^),$(word 2,$^),$@.part) > $(MASKS_REPORTS)/masks_$*.log 2>&1 \
	    || { status=$$?; tail -25 $(MASKS_REPORTS)/masks_$*.log; exit $$status; }
	@mv $@.part $@
	@grep -E "^(changed masks|verdict):" $@

# ---------------------------------------------------------------------------
# Check on a bad input
# ---------------------------------------------------------------------------
# Release 1.0's partition is compared with a copy in which one standard
# cell is moved by one site, and with an unchanged copy written the same
# way. The first must end with status 1 and name Activ or GatPoly, the
# second with status 0 and no layer changed.
masks-bad: $(bsm_carrier_DIR)/final.gds $(MASK_DIFF) $(MASKS_CASE)/move_cell.py
	@rm -rf $(MASKS_BAD_OUT) && mkdir -p $(MASKS_BAD_OUT)
	@klayout -zz -rd gds=$< -rd copy=$(MASKS_BAD_OUT)/copy.gds -rd moved=$(MASKS_BAD_OUT)/moved.gds \
	    -r $(MASKS_CASE)/move_cell.py
	@status=0; $(call mask_diff,$<,$(MASKS_BAD_OUT)/moved.gds,$(MASKS_BAD_OUT)/moved.txt) \
	    > $(MASKS_BAD_OUT)/moved.log 2>&1 || status=$$?; \
	grep -h "compared in" $(MASKS_BAD_OUT)/moved.log || true; \
	if [ $$status -ne 1 ]; then \
	    tail -25 $(MASKS_BAD_OUT)/moved.log; echo "masks-bad: status $$status on the moved cell, not 1"; exit 1; \
	fi
	@grep -E "^verdict: FAIL, base layers differ: .*(Activ|GatPoly)\.drawing" $(MASKS_BAD_OUT)/moved.txt \
	    || { echo "masks-bad: the moved cell's report names neither Activ nor GatPoly"; exit 1; }
	@status=0; $(call mask_diff,$<,$(MASKS_BAD_OUT)/copy.gds,$(MASKS_BAD_OUT)/copy.txt) \
	    > $(MASKS_BAD_OUT)/copy.log 2>&1 || status=$$?; \
	grep -h "compared in" $(MASKS_BAD_OUT)/copy.log || true; \
	if [ $$status -ne 0 ]; then \
	    tail -25 $(MASKS_BAD_OUT)/copy.log; echo "masks-bad: status $$status on the unchanged copy, not 0"; exit 1; \
	fi
	@changed=$$(awk '$$1 ~ /^[0-9]+\/[0-9]+$$/ && $$4 != "no"' $(MASKS_BAD_OUT)/copy.txt); \
	if [ -n "$$changed" ] || ! grep -qx "changed masks: none" $(MASKS_BAD_OUT)/copy.txt; then \
	    echo "masks-bad: the unchanged copy differs:"; echo "$$changed"; exit 1; \
	fi
	@grep -h "^verdict" $(MASKS_BAD_OUT)/copy.txt
