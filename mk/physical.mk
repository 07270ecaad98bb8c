# ---------------------------------------------------------------------------
# physical.mk : utilization, spare cells, decap and scaled IR drop
# ---------------------------------------------------------------------------

PHYSICAL_DIR     := build/physical
PHYSICAL_BAD     := tests/cases/physical_bad
SIGNOFF_REPORTS  := build/signoff/bsm_carrier$(RELEASE_SUFFIX)/report.json build/signoff/bsm_top$(RELEASE_SUFFIX)/report.json
# The partition's sign-off report of the release checked (release 1.0's or
# the ECO's) is the good input of the scaled IR check's bad case.
PHYSICAL_IR_GOOD ?= build/signoff/bsm_carrier$(RELEASE_SUFFIX)/report.json

# A metal-only ECO lists the spare cells it has taken, one instance a line.
# The level's check leaves them out of the spare rules, and with no list
# every spare cell is taken as unused.
bsm_carrier_SPARE_USED ?=
bsm_top_SPARE_USED     ?=

.PHONY: check-physical check-physical-carrier check-physical-top check-ir-scaled check-physical-bad

# ---------------------------------------------------------------------------
# Routed levels
# ---------------------------------------------------------------------------
check-physical: check-physical-carrier check-physical-top

check-physical-carrier: $(RELEASE_DIR)/bsm_carrier/final.odb $(bsm_carrier_SPARE_USED)
	@mkdir -p $(RELEASE_DIR)/bsm_carrier/reports
	@status=0; LEVEL=bsm_carrier CHECK_DB=$< SPARE_USED=$(bsm_carrier_SPARE_USED) $(OPENROAD) scripts/check_physical.tcl \
	    > $(RELEASE_DIR)/bsm_carrier/reports/physical_check.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|check_physical|Error|\[ERROR)" $(RELEASE_DIR)/bsm_carrier/reports/physical_check.log \
	    | tee $(RELEASE_DIR)/bsm_carrier/reports/physical_check.rpt; \
	exit $$status

check-physical-top: $(RELEASE_DIR)/bsm_top/final.odb
	@mkdir -p $(RELEASE_DIR)/bsm_top/reports
	@status=0; LEVEL=bsm_top CHECK_DB=$< SPARE_USED=$(bsm_top_SPARE_USED) $(OPENROAD) scripts/check_physical.tcl \
	    > $(RELEASE_DIR)/bsm_top/reports/physical_check.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|check_physical|Error|\[ERROR)" $(RELEASE_DIR)/bsm_top/reports/physical_check.log \
	    | tee $(RELEASE_DIR)/bsm_top/reports/physical_check.rpt; \
	exit $$status

# ---------------------------------------------------------------------------
# IR drop of both levels from their whole sign-off runs
# ---------------------------------------------------------------------------
# Full load is each level's measured power: release 1.2's runs take the
# partition over its 256-QAM window, and releases 1.1 and 1.0 have runs of
# that window of their own (make power-baseline, make power-baseline-1.0).
ifeq ($(RELEASE),1.1)
IR_LOADS := --partition-load $(BUILD)/signoff/baseline/bsm_carrier_eco1_window/report.json \
            --top-load $(BUILD)/signoff/baseline/bsm_top_eco1_window/report.json
else ifeq ($(RELEASE),1.0)
IR_LOADS := --partition-load $(BUILD)/signoff/baseline/bsm_carrier_window/report.json \
            --top-load $(BUILD)/signoff/baseline/bsm_top_window/report.json
else
IR_LOADS :=
endif

IR_LOAD_REPORTS := $(filter %.json,$(IR_LOADS))

check-ir-scaled: $(SIGNOFF_REPORTS) $(IR_LOAD_REPORTS)
	@python3 scripts/check_ir_scaled.py --partition $(word 1,$^) --top $(word 2,$^) $(IR_LOADS)

# ---------------------------------------------------------------------------
# Checks on bad inputs
# ---------------------------------------------------------------------------
# Every check must fail on its own bad input. The routed partition loses the
# spare groups of its west half, one group is broken, two spare inputs are
# untied and four decap cells in five become fill. The placed partition has
# no routing, so its utilization is refused. The partition's report gets VDD
# at 1.7%. It also stands in for the top's report until the top has a routed
# sign-off run, so the pair with the good report must pass. A check that
# does not run prints no FAIL line and fails this target too.
# Lists of used spare cells are written from both databases. With every
# gate of the west half's groups in use the reach must fail, a list naming
# a functional flop and an absent cell or a list that is missing must be
# refused, and the bad database must still fail its groups and inputs with
# one intact gate of each kind in use in every group. One gate of each kind
# in use in the 14 central groups of the routed partition must pass every
# spare rule.
check-physical-bad: $(bsm_carrier_DIR)/final.odb $(bsm_carrier_DIR)/7_detail_place.odb $(PHYSICAL_IR_GOOD)
	@mkdir -p $(PHYSICAL_DIR)
	@GOOD_DB=$(bsm_carrier_DIR)/final.odb BAD_DB=$(PHYSICAL_DIR)/bsm_carrier_bad.odb \
	    $(OPENROAD) $(PHYSICAL_BAD)/bsm_carrier_bad.tcl > $(PHYSICAL_DIR)/bsm_carrier_bad.log 2>&1 \
	    || { tail -30 $(PHYSICAL_DIR)/bsm_carrier_bad.log; exit 1; }
	@grep "^bad:" $(PHYSICAL_DIR)/bsm_carrier_bad.log
	@LEVEL=bsm_carrier CHECK_DB=$(PHYSICAL_DIR)/bsm_carrier_bad.odb $(OPENROAD) scripts/check_physical.tcl \
	    > $(PHYSICAL_DIR)/bad_database.rpt 2>&1 || true
	@LEVEL=bsm_carrier CHECK_DB=$(bsm_carrier_DIR)/7_detail_place.odb $(OPENROAD) scripts/check_physical.tcl \
	    > $(PHYSICAL_DIR)/placed_database.rpt 2>&1 || true
	@for side in good:$(bsm_carrier_DIR)/final.odb bad:$(PHYSICAL_DIR)/bsm_carrier_bad.odb; do \
	    USED_DB=$${side#*:} USED_LISTS=$(PHYSICAL_DIR)/used_$${side%%:*} $(OPENROAD) $(PHYSICAL_BAD)/spare_used_lists.tcl \
	        > $(PHYSICAL_DIR)/used_$${side%%:*}.log 2>&1 || { tail -20 $(PHYSICAL_DIR)/used_$${side%%:*}.log; exit 1; }; \
	done
	@for case in "used_central good central" "used_region good region" "used_foreign good foreign" \
	             "used_missing good missing" "used_broken bad every"; do \
	    set -- $$case; database=$(bsm_carrier_DIR)/final.odb; \
	    [ $$2 = good ] || database=$(PHYSICAL_DIR)/bsm_carrier_bad.odb; \
	    LEVEL=bsm_carrier CHECK_DB=$$database SPARE_USED=$(PHYSICAL_DIR)/used_$$2/$$3.txt $(OPENROAD) scripts/check_physical.tcl \
	        > $(PHYSICAL_DIR)/$$1.rpt 2>&1 || true; \
	done
	@[ $$(grep -cE "^PASS spare_(used|groups|reach|share|inputs) " $(PHYSICAL_DIR)/used_central.rpt) = 5 ] \
	    || { grep -E "^(PASS|FAIL) spare_" $(PHYSICAL_DIR)/used_central.rpt; echo "check-physical-bad: the central list of used cells fails"; exit 1; }
	@python3 $(PHYSICAL_BAD)/ir_reports_bad.py $(PHYSICAL_IR_GOOD) $(PHYSICAL_DIR)
	@python3 scripts/check_ir_scaled.py --partition $(PHYSICAL_IR_GOOD) --top $(PHYSICAL_DIR)/bsm_top_standin.json \
	    > $(PHYSICAL_DIR)/ir_good.rpt 2>&1 || { cat $(PHYSICAL_DIR)/ir_good.rpt; echo "check-physical-bad: the good reports fail"; exit 1; }
	@python3 scripts/check_ir_scaled.py --partition $(PHYSICAL_DIR)/bsm_carrier_bad.json --top $(PHYSICAL_DIR)/bsm_top_standin.json \
	    > $(PHYSICAL_DIR)/ir_bad.rpt 2>&1 || true
	@missed=0; \
	for expected in "bad_database spare_groups" "bad_database spare_reach" "bad_database spare_share" \
	                "bad_database spare_inputs" "bad_database decap" "placed_database utilization" "ir_bad drop VDD" \
	                "used_region spare_reach" "used_foreign spare_used" "used_missing spare_used" \
	                "used_broken spare_groups" "used_broken spare_inputs"; do \
	    set -- $$expected; report=$(PHYSICAL_DIR)/$$1.rpt; shift; \
	    grep -E "^FAIL $$* " $$report || { echo "check-physical-bad: $$* did not fail on its bad input"; missed=1; }; \
	done; \
	exit $$missed
