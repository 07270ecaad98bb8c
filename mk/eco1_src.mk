# ---------------------------------------------------------------------------
# eco1_src.mk : patched sources of release 1.1
# ---------------------------------------------------------------------------

ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := $(sort $(wildcard rtl/*/*.v tb/* model/*.py tests/cases/carrier/*))

# The copy is made again whenever a patch or a copied file changes. The
# patched model changes the expected LLRs and adds the range scenario, so the
# carrier vectors are written again by the patched generator.
$(ECO1_SRC)/patched.stamp: $(ECO1_PATCHES) $(ECO1_COPIED) FORCE
	$(call stamp,)
$(ECO1_SRC)/applied: $(ECO1_SRC)/patched.stamp
	@echo "eco1: patched sources"
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests
	@mkdir -p $(ECO1_SRC)/tests/cases
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases/carrier $(ECO1_SRC)/tests/cases/
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO1_SRC)/model/gen_carrier_vectors.py --out $(ECO1_SRC)/tests/cases/carrier > $(ECO1_SRC)/vectors.log 2>&1 \
	    || { cat $(ECO1_SRC)/vectors.log; echo "eco1: the patched generator failed"; exit 1; }
	@echo "eco1: carrier vectors of the patched model"
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# ---------------------------------------------------------------------------
# Benches, mutants and coverage of release 1.1
# ---------------------------------------------------------------------------
ECO1_CHECKS := lock,design,bench,mutants,coverage

.PHONY: test-eco1
test-eco1: eco1-src
	signoff run signoff/bsm_carrier_eco1.toml --only $(ECO1_CHECKS) -j 4 --out $(BUILD)/signoff/bsm_carrier_eco1.test
	signoff run signoff/bsm_top_eco1.toml --only $(ECO1_CHECKS) -j 4 --out $(BUILD)/signoff/bsm_top_eco1.test

# ---------------------------------------------------------------------------
# Release 1.1 benches on release 1.0's RTL
# ---------------------------------------------------------------------------
# Each level's bench of release 1.1 is built on the frozen rtl/ for one run,
# which must fail on the decoder range check. Status 2 (the check did not
# run) fails this target as well.
# Arguments: level, run.
ECO1_R10 := $(ECO1_DIR)/scratch_r10

define range_bad
@mkdir -p $(ECO1_R10)
@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    design["files"] = [name.replace("$(ECO1_SRC)/", "", 1) for name in design["files"]]; \
    design["bench"]["plusargs"] = ["+" + sys.argv[2]]; print(json.dumps(design, indent=2))' \
    designs/$(1)_eco1.json $(2) > $(ECO1_R10)/$(1)_r10.json
@sed 's|^design .*|design  = "$(ECO1_R10)/$(1)_r10.json"|' signoff/$(1)_eco1.toml > $(ECO1_R10)/$(1)_r10.toml
@status=0; \
signoff run $(ECO1_R10)/$(1)_r10.toml --only bench -j 4 --out $(ECO1_R10)/$(1) > $(ECO1_R10)/$(1).log 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then \
    cat $(ECO1_R10)/$(1).log; \
    echo "range-bad: the $(1) bench did not fail on release 1.0's RTL (status $$status)"; exit 1; \
fi; \
result=$$(python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
    print(checks["bench"]["status"], *[item["status"] + " " + item["text"] for item in checks["bench"]["items"] if item["name"] == sys.argv[2]])' \
    $(ECO1_R10)/$(1)/report.json run/$(2)); \
case "$$result" in \
    "fail fail BENCH FAIL "*"reads -16 (10000), which the decoder cannot take"*) ;; \
    *) cat $(ECO1_R10)/$(1).log; echo "range-bad: the $(1) run $(2) did not fail on the decoder range"; exit 1 ;; \
esac; \
echo "range-bad: the $(1) bench rejects release 1.0's RTL:"; echo "$$result"
endef

.PHONY: range-bad
range-bad: eco1-src
	$(call range_bad,bsm_carrier,test=range)
	$(call range_bad,bsm_top,test=exact)
