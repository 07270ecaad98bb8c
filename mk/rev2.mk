# ---------------------------------------------------------------------------
# rev2.mk : release 2.0, release 1.1's function with clock trees for power
# ---------------------------------------------------------------------------
# Release 2.0 is an all-layer respin in its own folder. The partition is
# built from the synthesis of release 1.1's RTL with release 1.0's
# floorplan (at release 1.0's outline), pin, scan, grid, placement and
# spare-cell scripts, then 2.0's own clock tree, downsizing and global
# routing stages (flow/rev2/), release 1.0's detailed routing and antenna
# steps, 2.0's ECO and antenna margin stages, and 2.0's final stage with
# release 1.0's GDS step. The top is release 1.0's placed top (its RTL and
# netlist are release 1.0's), copied once release 1.0's sums hold, its
# TopMetal2 collectors set apart, and redone from its clock tree on with the
# new partition's views, with 2.0's own antenna stage. The scripts of
# releases 1.0 and 1.1 are not changed, so their builds keep their sums.
REV2_DIR     := $(BUILD)/rev2
REV2_CARRIER := $(REV2_DIR)/bsm_carrier
REV2_TOP     := $(REV2_DIR)/bsm_top
REV2_SUMS    := eco/eco1/release_1.0.sha256

# Setup repair in the tree, routing and ECO stages keeps this margin (ns)
# at the slow corner.
REV2_SETUP_MARGIN := 0.12

REV2_bsm_carrier_SETTINGS := $(bsm_carrier_SETTINGS) BUILD_DIR=$(REV2_CARRIER) REV2_SETUP_MARGIN=$(REV2_SETUP_MARGIN)
REV2_bsm_carrier_ENV      := $(REV2_bsm_carrier_SETTINGS) THREADS=$(THREADS)
REV2_ABSTRACT             := $(REV2_CARRIER)/abstract
REV2_VIEWS                := $(patsubst $(ABSTRACT)/%,$(REV2_ABSTRACT)/%,$(bsm_top_VIEWS))
REV2_TOP_LIBS             := $(patsubst $(ABSTRACT)/%,$(REV2_ABSTRACT)/%,$(bsm_top_MACRO_LIBS))
REV2_TOP_LEFS             := $(patsubst $(ABSTRACT)/%,$(REV2_ABSTRACT)/%,$(bsm_top_MACRO_LEFS))
REV2_bsm_top_SETTINGS     := $(bsm_top_SETTINGS) BUILD_DIR=$(REV2_TOP) MACRO_LIBS="$(REV2_TOP_LIBS)" \
                             MACRO_LEFS="$(REV2_TOP_LEFS)" REV2_SETUP_MARGIN=$(REV2_SETUP_MARGIN)
REV2_bsm_top_ENV          := $(REV2_bsm_top_SETTINGS) THREADS=$(THREADS)

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
# Synthesis of release 1.1's RTL is ECO 1's (the same script on the same
# patched copy), taken as it is.
$(REV2_CARRIER)/1_synth.v: $(ECO1_CARRIER)/1_synth.v
	@mkdir -p $(@D)
	@cp $< $@
	@echo "bsm_carrier: release 2.0 from the synthesis of release 1.1's RTL"

REV2_CARRIER_STAGES := 2_floorplan:1_synth.v:flow/rev2/floorplan.tcl \
                       3_scan:2_floorplan.odb:flow/scan_replace.tcl \
                       4_grid:3_scan.odb:flow/bsm_carrier/grid.tcl \
                       5_global_place:4_grid.odb:flow/global_place.tcl \
                       6_scan_stitch:5_global_place.odb:flow/scan_stitch.tcl \
                       7_detail_place:6_scan_stitch.odb:flow/detail_place.tcl \
                       8_spare_cells:7_detail_place.odb:flow/spare_cells.tcl \
                       9_clock_tree:8_spare_cells.odb:flow/rev2/clock_tree.tcl \
                       9_downsize:9_clock_tree.odb:flow/rev2/downsize.tcl \
                       10_global_route:9_downsize.odb:flow/rev2/global_route.tcl \
                       11_detail_route:10_global_route.odb:flow/detail_route.tcl \
                       12_antenna:11_detail_route.odb:flow/antenna.tcl \
                       12_eco:12_antenna.odb:flow/rev2/eco.tcl \
                       12_antenna_margin:12_eco.odb:flow/rev2/antenna_margin.tcl \
                       final:12_antenna_margin.odb:flow/rev2/final.tcl

REV2_bsm_carrier_EXTRA := flow/corners.tcl flow/corner_report.tcl

# Arguments: level, stage, input, script
define rev2_stage
$(REV2_DIR)/$(1)/$(2).stamp: $(REV2_DIR)/$(1)/$(3) $(4) $$($(1)_OPENROAD) $$(REV2_$(1)_EXTRA) FORCE
	$$(call stamp,$$(REV2_$(1)_SETTINGS))
$(REV2_DIR)/$(1)/$(2).odb: $(REV2_DIR)/$(1)/$(2).stamp
	@echo "$(1): release 2.0 $(2)"
	@$$(REV2_$(1)_ENV) $(OPENROAD) $(4) > $(REV2_DIR)/$(1)/$(2).log 2>&1 || { tail -30 $(REV2_DIR)/$(1)/$(2).log; exit 1; }
endef
$(foreach stage,$(REV2_CARRIER_STAGES),$(eval $(call rev2_stage,bsm_carrier,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
# Both levels' global routing stages put diodes at the hardened blocks' pins
$(REV2_CARRIER)/10_global_route.stamp: flow/rev2/block_diodes.tcl
# The partition's ECO stage extracts and scales as the top's does
$(REV2_CARRIER)/12_eco.stamp: flow/bsm_top/corner_rc.tcl flow/bsm_top/extract.tcl flow/bsm_top/join_gaps.tcl
$(REV2_CARRIER)/final.def $(REV2_CARRIER)/final.v $(REV2_CARRIER)/final.spef $(REV2_CARRIER)/final.sdc: $(REV2_CARRIER)/final.odb

.PHONY: rev2-carrier-place rev2-carrier-cts rev2-carrier-grt rev2-carrier-final
rev2-carrier-place: $(REV2_CARRIER)/8_spare_cells.odb
rev2-carrier-cts:   $(REV2_CARRIER)/9_clock_tree.odb
rev2-carrier-grt:   $(REV2_CARRIER)/10_global_route.odb
rev2-carrier-final: $(REV2_CARRIER)/final.odb

# Abstract, one corner a session, with the mean and the latest register
# latency beside each view
$(REV2_ABSTRACT)/abstract.stamp: $(REV2_CARRIER)/final.odb flow/rev2/abstract.tcl $(bsm_carrier_OPENROAD) FORCE
	$(call stamp,$(REV2_bsm_carrier_SETTINGS) ABSTRACT_SOURCE=final)
$(REV2_ABSTRACT)/bsm_carrier.lef: $(REV2_ABSTRACT)/abstract.stamp
	@echo "bsm_carrier: abstract of release 2.0"
	@for corner in $(CORNERS); do \
	    $(REV2_bsm_carrier_ENV) ABSTRACT_SOURCE=final CORNER=$$corner $(OPENROAD) flow/rev2/abstract.tcl \
	        > $(REV2_ABSTRACT)/$$corner.log 2>&1 || { tail -30 $(REV2_ABSTRACT)/$$corner.log; exit 1; }; \
	done
$(REV2_VIEWS) $(foreach corner,$(CORNERS),$(REV2_ABSTRACT)/bsm_carrier_$(corner).insertion $(REV2_ABSTRACT)/bsm_carrier_$(corner).latest): \
    $(REV2_ABSTRACT)/bsm_carrier.lef

# ---------------------------------------------------------------------------
# GDS of both levels, streamed as at release 1.0
# ---------------------------------------------------------------------------
REV2_bsm_carrier_LEFS := $(bsm_carrier_LEFS)
REV2_bsm_carrier_GDS  := $(bsm_carrier_GDS)
REV2_bsm_top_LEFS     := $(filter-out $(ABSTRACT)/bsm_carrier.lef,$(bsm_top_LEFS)) $(REV2_ABSTRACT)/bsm_carrier.lef
REV2_bsm_top_GDS      := $(filter-out $(bsm_carrier_DIR)/final.gds,$(bsm_top_GDS)) $(REV2_CARRIER)/final.gds

define rev2_gds
$(REV2_DIR)/$(1)/gds.stamp: $(REV2_DIR)/$(1)/final.def $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map \
        $$(REV2_$(1)_LEFS) $$(REV2_$(1)_GDS) $$($(1)_GDS_SCRIPT) FORCE
	$$(call stamp,)
$(REV2_DIR)/$(1)/final.gds: $(REV2_DIR)/$(1)/gds.stamp
	@echo "$(1): GDS of release 2.0"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	    --output $(REV2_DIR)/$(1)/klayout.lyt --lef-files $$(REV2_$(1)_LEFS) --reference-dir $(REV2_DIR)/$(1) \
	    --map-files $(PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='$$($(1)_GDS_EMPTY)' \
	    klayout -zz -rd design_name=$(1) -rd in_def=$(REV2_DIR)/$(1)/final.def -rd in_files="$$(REV2_$(1)_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$(REV2_DIR)/$(1)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(REV2_DIR)/$(1)/gds.log 2>&1 || { tail -30 $(REV2_DIR)/$(1)/gds.log; exit 1; }
	@$$(if $$($(1)_GDS_SCRIPT),klayout -zz -rd gds=$$@ -r $$($(1)_GDS_SCRIPT) >> $(REV2_DIR)/$(1)/gds.log 2>&1 \
	    || { tail -30 $(REV2_DIR)/$(1)/gds.log; rm -f $$@; exit 1; },true)
endef
$(foreach level,$(LEVELS),$(eval $(call rev2_gds,$(level))))

.PHONY: rev2-carrier
rev2-carrier: $(REV2_CARRIER)/final.gds $(REV2_ABSTRACT)/bsm_carrier.lef

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# Release 1.0's placed top with its spare cells, once release 1.0's top is
# checked against its sums; the two TopMetal2 collectors set 5.0 um apart
# (TM2.bR) with their vias and taps in place (flow/rev2/top_collectors.tcl);
# then 2.0's stages from the clock tree on, with the new partition's views
# and its latency figures. The downsizing stage
# runs at the partition only: on the top its first run took setup on the
# placement estimate from +0.038 to -0.322 ns, and sizing-only repair left
# -0.173 ns (receive-entry gate enables and the configuration CRC), so the
# top's global routing starts from its clock tree as at release 1.0. After
# the scan-enable stage each input pin within 2% of an antenna ratio gets a
# diode of its own (flow/rev2/top_antenna_margin.tcl).
$(REV2_TOP)/8_spare_cells.odb: $(ECO1_DIR)/bsm_top_start.ok $(bsm_top_DIR)/8_spare_cells.odb
	@mkdir -p $(@D)
	@cp $(bsm_top_DIR)/8_spare_cells.odb $@
	@echo "bsm_top: release 2.0 from release 1.0's placed top"

REV2_TOP_STAGES := 8_collectors:8_spare_cells.odb:flow/rev2/top_collectors.tcl \
                   9_clock_tree:8_collectors.odb:flow/rev2/top_clock_tree.tcl \
                   10_global_route:9_clock_tree.odb:flow/rev2/top_global_route.tcl \
                   11_detail_route:10_global_route.odb:flow/bsm_top/detail_route.tcl \
                   12_antenna:11_detail_route.odb:flow/rev2/top_antenna.tcl \
                   12_eco:12_antenna.odb:flow/rev2/top_eco.tcl \
                   12_scan_enable:12_eco.odb:flow/rev2/top_scan_enable.tcl \
                   12_antenna_margin:12_scan_enable.odb:flow/rev2/top_antenna_margin.tcl \
                   final:12_antenna_margin.odb:flow/rev2/top_final.tcl

REV2_bsm_top_EXTRA := flow/corners.tcl flow/corner_report.tcl flow/bsm_top/corner_rc.tcl flow/bsm_top/extract.tcl \
                      flow/bsm_top/join_gaps.tcl $(REV2_VIEWS) \
                      $(REV2_ABSTRACT)/bsm_carrier_slow_1p08V_125C.insertion $(REV2_ABSTRACT)/bsm_carrier_slow_1p08V_125C.latest

$(foreach stage,$(REV2_TOP_STAGES),$(eval $(call rev2_stage,bsm_top,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
# The scan-enable stage times scan_en by the shift mode's constraints, and
# the final stage sources release 1.0's script.
$(REV2_TOP)/10_global_route.stamp: flow/rev2/block_diodes.tcl
$(REV2_TOP)/12_antenna.stamp $(REV2_TOP)/12_antenna_margin.stamp: flow/rev2/antenna_diodes.tcl
$(REV2_TOP)/12_scan_enable.stamp: constraints/bsm_top/shift.sdc
$(REV2_TOP)/final.stamp: flow/bsm_top/final.tcl
$(REV2_TOP)/final.def $(REV2_TOP)/final.v $(REV2_TOP)/final.spef $(REV2_TOP)/final.sdc: $(REV2_TOP)/final.odb

.PHONY: rev2-top rev2-top-cts rev2-top-grt rev2 rev2-trees
rev2-top-cts: $(REV2_TOP)/9_clock_tree.odb
rev2-top-grt: $(REV2_TOP)/10_global_route.odb
rev2-top:     $(REV2_TOP)/final.gds
rev2:         rev2-carrier rev2-top

# ---------------------------------------------------------------------------
# Clock trees against release 1.0's and 1.1's
# ---------------------------------------------------------------------------
# Each level's tree at the clock-tree stage of release 1.0 and release 2.0
# (placement estimate), and on the routed databases of release 1.1 and
# release 2.0 with the parasitics of release 1.1's baseline run and of
# release 2.0's sign-off run: cells by drive and
# level, sinks a net, dummy loads and delay cells, power at typical with
# release 2.0's workload activity (the sign-off run's), register latency
# and skew at slow and fast, and the worst clock slew at a register
# (flow/rev2/tree_report.tcl).
REV2_TREES := $(REV2_DIR)/trees
REV2_TREE_bsm_carrier_LIBS_1.0 := $(bsm_carrier_MACRO_LIBS)
REV2_TREE_bsm_carrier_LIBS_2.0 := $(bsm_carrier_MACRO_LIBS)
REV2_TREE_bsm_top_LIBS_1.0     := $(bsm_top_MACRO_LIBS)
REV2_TREE_bsm_top_LIBS_2.0     := $(REV2_TOP_LIBS)
REV2_TREE_bsm_carrier_LIBS_1.1 := $(bsm_carrier_MACRO_LIBS)
REV2_TREE_bsm_top_LIBS_1.1     := $(patsubst $(ABSTRACT)/%,$(ECO1_CARRIER)/abstract/%,$(bsm_top_MACRO_LIBS))

# Arguments: level, release, database, parasitics folder or nothing
define rev2_tree
$(REV2_TREES)/$(1)_$(2)_$(if $(4),final,cts).txt: $(3) $(BUILD)/signoff/$(1)_rev2/report.json flow/rev2/tree_report.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(1) THREADS=$(THREADS) MACRO_LIBS="$$(REV2_TREE_$(1)_LIBS_$(2))" FLOW_SDC=constraints/$(1)/flow.sdc \
	    TREE_DB=$(3) TREE_SPEF_DIR=$(4) TREE_ACTIVITY=$(BUILD)/signoff/$(1)_rev2/activity/activity.tcl TREE_OUT=$$@.part \
	    $(OPENROAD) flow/rev2/tree_report.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
	@echo "$(1) release $(2) $(if $(4),routed,clock-tree stage): $$$$(grep -E '^power Clock' $$@)"
endef
$(eval $(call rev2_tree,bsm_carrier,1.0,$(bsm_carrier_DIR)/9_clock_tree.odb,))
$(eval $(call rev2_tree,bsm_carrier,2.0,$(REV2_CARRIER)/9_clock_tree.odb,))
$(eval $(call rev2_tree,bsm_top,1.0,$(bsm_top_DIR)/9_clock_tree.odb,))
$(eval $(call rev2_tree,bsm_top,2.0,$(REV2_TOP)/9_clock_tree.odb,))
$(eval $(call rev2_tree,bsm_carrier,1.1,$(ECO1_CARRIER)/final.odb,$(ECO2_BASE_CARRIER)/parasitics))
$(eval $(call rev2_tree,bsm_carrier,2.0,$(REV2_CARRIER)/final.odb,$(BUILD)/signoff/bsm_carrier_rev2/parasitics))
$(eval $(call rev2_tree,bsm_top,1.1,$(ECO1_TOP)/final.odb,$(ECO2_BASE_TOP)/parasitics))
$(eval $(call rev2_tree,bsm_top,2.0,$(REV2_TOP)/final.odb,$(BUILD)/signoff/bsm_top_rev2/parasitics))

rev2-trees: $(foreach level,$(LEVELS),$(REV2_TREES)/$(level)_1.0_cts.txt $(REV2_TREES)/$(level)_2.0_cts.txt \
    $(REV2_TREES)/$(level)_1.1_final.txt $(REV2_TREES)/$(level)_2.0_final.txt)
$(REV2_TREES)/bsm_carrier_1.1_final.txt: $(ECO2_BASE_CARRIER)/report.json
$(REV2_TREES)/bsm_top_1.1_final.txt: $(ECO2_BASE_TOP)/report.json

# ---------------------------------------------------------------------------
# Clock latency of every top sink against release 1.1
# ---------------------------------------------------------------------------
# The same sinks at slow and fast on each release's parasitics (release
# 1.1's baseline run, release 2.0's sign-off run), grouped by what they are
# (scripts/rev2_latency.py), since the trees are new.
$(LATENCY_DIR)/bsm_top_2.0.tsv: $(REV2_TOP)/final.odb $(BUILD)/signoff/bsm_top_rev2/report.json scripts/group_latency.tcl
	@mkdir -p $(@D)
	@$(LATENCY_ENV) MACRO_LIBS="$(REV2_TOP_LIBS)" \
	    LATENCY_DB=$< LATENCY_SPEF_DIR=$(BUILD)/signoff/bsm_top_rev2/parasitics LATENCY_OUT=$@ \
	    $(OPENROAD) scripts/group_latency.tcl > $(LATENCY_DIR)/bsm_top_2.0.log 2>&1 || { tail -20 $(LATENCY_DIR)/bsm_top_2.0.log; exit 1; }

.PHONY: group-latency-rev2 group-latency-rev2-bad
group-latency-rev2: $(LATENCY_DIR)/bsm_top_1.1.tsv $(LATENCY_DIR)/bsm_top_2.0.tsv scripts/rev2_latency.py
	@python3 scripts/rev2_latency.py $(word 1,$^) $(word 2,$^) --out $(REV2_DIR)/reports/latency_groups.txt | tail -5

# The check fails on a copy of release 1.1's table with one register 0.8 ns
# later, and on one with a sink left out.
group-latency-rev2-bad: $(LATENCY_DIR)/bsm_top_1.1.tsv scripts/rev2_latency.py
	@mkdir -p $(REV2_DIR)/reports
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && !done && $$1 !~ /^u_carrier[0-9]\// && $$1 !~ /u_sram/ { $$3 = $$3 + 800; done = 1 } { print }' \
	    $< > $(REV2_DIR)/reports/latency_late.tsv
	@if python3 scripts/rev2_latency.py $< $(REV2_DIR)/reports/latency_late.tsv --out $(REV2_DIR)/reports/latency_late.txt > /dev/null; then \
	    echo "rev2_latency passed a register 0.8 ns late"; exit 1; fi
	@grep "^FAIL" $(REV2_DIR)/reports/latency_late.txt
	@sed '2d' $< > $(REV2_DIR)/reports/latency_short.tsv
	@if python3 scripts/rev2_latency.py $< $(REV2_DIR)/reports/latency_short.tsv --out $(REV2_DIR)/reports/latency_short.txt; then \
	    echo "rev2_latency passed a table with a sink left out"; exit 1; fi

# ---------------------------------------------------------------------------
# Masks of release 2.0 against release 1.1
# ---------------------------------------------------------------------------
# An all-layer respin: every mask may change. The report lists them for the
# chip team, and only a comparison that does not run (status 2) fails.
MASKS_REV2 := $(foreach level,$(LEVELS),$(REV2_DIR)/reports/masks_$(level).txt)

.PHONY: masks-rev2
masks-rev2: $(MASKS_REV2)

$(MASKS_REV2): $(REV2_DIR)/reports/masks_%.txt: $(ECO1_DIR)/%/final.gds $(REV2_DIR)/%/final.gds $(MASK_DIFF) $(MASKS_LAYERS)
	@mkdir -p $(@D) && rm -f $@
	@echo "$*: masks of release 2.0 against release 1.1"
	@status=0; $(call mask_diff,$(word 1,$^),$(word 2,$^),$@.part) > $(REV2_DIR)/reports/masks_$*.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then tail -25 $(REV2_DIR)/reports/masks_$*.log; exit $$status; fi
	@mv $@.part $@
	@grep -E "^changed masks:" $@

# ---------------------------------------------------------------------------
# Pictures of the new trees
# ---------------------------------------------------------------------------
REV2_PICTURES := $(foreach level,$(LEVELS),$(REV2_DIR)/reports/$(level)_tree.png)

$(REV2_DIR)/reports/%_tree.png: $(REV2_DIR)/%/final.odb flow/rev2/tree_picture.py
	@mkdir -p $(@D)
	@IN_DB=$< PANELS=$(if $(filter bsm_top,$*),3,1) TITLE="$* release 2.0: core_clk tree" OUT_PNG=$@ \
	    openroad -python -no_splash -exit -threads $(THREADS) flow/rev2/tree_picture.py \
	    > $(REV2_DIR)/reports/$*_tree.log 2>&1 || { tail -20 $(REV2_DIR)/reports/$*_tree.log; rm -f $@; exit 1; }
	@grep "^tree_picture:" $(REV2_DIR)/reports/$*_tree.log

.PHONY: rev2-pictures
rev2-pictures: $(REV2_PICTURES)

# The top's scan-enable tree, as the scan-enable stage built it
$(REV2_DIR)/reports/bsm_top_scan_enable.png: $(REV2_TOP)/final.odb flow/rev2/tree_picture.py
	@mkdir -p $(@D)
	@IN_DB=$< PORT=scan_en PANELS=3 TITLE="bsm_top release 2.0: scan_en tree" OUT_PNG=$@ \
	    openroad -python -no_splash -exit -threads $(THREADS) flow/rev2/tree_picture.py \
	    > $(REV2_DIR)/reports/bsm_top_scan_enable.log 2>&1 || { tail -20 $(REV2_DIR)/reports/bsm_top_scan_enable.log; rm -f $@; exit 1; }
	@grep "^tree_picture:" $(REV2_DIR)/reports/bsm_top_scan_enable.log

.PHONY: rev2-scan-enable-picture
rev2-scan-enable-picture: $(REV2_DIR)/reports/bsm_top_scan_enable.png
