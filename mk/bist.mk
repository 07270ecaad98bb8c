# ---------------------------------------------------------------------------
# bist.mk : memory BIST simulation of the final netlists
# ---------------------------------------------------------------------------

BIST_FINAL := python3 scripts/bist_final.py --threads $(THREADS)
BIST_DIR   := $(RELEASE_DIR)/bist_final
BIST_BAD   := tests/cases/bist_bad/make_bad.py

.PHONY: bist-final bist-final-carrier bist-final-top bist-final-bad

bist-final: bist-final-carrier bist-final-top

bist-final-carrier: $(RELEASE_DIR)/bsm_carrier/final.v
	@$(BIST_FINAL) --level bsm_carrier --netlist $< --bench tb/bist_final_carrier.sv --srams 2 \
	    --out $(BIST_DIR)/bsm_carrier

# The top's netlist holds the partition as a cell, so the partition's own
# netlist is read as well. BIST starts through the TAP.
bist-final-top: $(RELEASE_DIR)/bsm_top/final.v $(RELEASE_DIR)/bsm_carrier/final.v
	@$(BIST_FINAL) --level bsm_top --netlist $(RELEASE_DIR)/bsm_top/final.v --netlist $(RELEASE_DIR)/bsm_carrier/final.v \
	    --bench tb/bist_final_top.sv --srams 13 --out $(BIST_DIR)/bsm_top

# ---------------------------------------------------------------------------
# Check on bad netlists
# ---------------------------------------------------------------------------
# Each level gets a netlist in which one SRAM's BIST enable is tied low. The
# check must reject it with status 1, with that SRAM failing alone in both
# starts. Status 2 (the check did not run) fails this target as well.
# Arguments: level, SRAM, SRAM count, bench, netlists below the level.
define bist_bad
@python3 $(BIST_BAD) $(RELEASE_DIR)/$(1)/final.v $(2) $(BIST_DIR)/bad_$(1)/$(1).v
@status=0; \
$(BIST_FINAL) --level $(1) --netlist $(BIST_DIR)/bad_$(1)/$(1).v $(foreach netlist,$(5),--netlist $(netlist)) \
    --bench $(4) --srams $(3) --out $(BIST_DIR)/bad_$(1) > $(BIST_DIR)/bad_$(1)/bist_final.log 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then \
    cat $(BIST_DIR)/bad_$(1)/bist_final.log; \
    echo "bist-final-bad: the check did not reject the $(1) case (status $$status)"; exit 1; \
fi; \
failing=$$(grep -E '^  u_' $(BIST_DIR)/bad_$(1)/report.txt | grep -v -E 'PASS +PASS$$' || true); \
if [ "$$(echo "$$failing" | awk '{print $$1}')" != "$(2)" ] || ! echo "$$failing" | grep -q 'fail bit set *fail bit set$$'; then \
    cat $(BIST_DIR)/bad_$(1)/report.txt; \
    echo "bist-final-bad: $(2) was not the only SRAM of the $(1) case to fail its BIST"; exit 1; \
fi; \
echo "bist-final-bad: the check rejects the $(1) case:"; \
grep -E '^  (sram|FAIL)' $(BIST_DIR)/bad_$(1)/report.txt; echo "$$failing"
endef

bist-final-bad: $(RELEASE_DIR)/bsm_carrier/final.v $(RELEASE_DIR)/bsm_top/final.v
	$(call bist_bad,bsm_carrier,u_fifo.u_sram1.u_macro,2,tb/bist_final_carrier.sv,)
	$(call bist_bad,bsm_top,u_datapath/u_buffer.u_sram2.u_macro,13,tb/bist_final_top.sv,$(RELEASE_DIR)/bsm_carrier/final.v)
