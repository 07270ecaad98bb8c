# ---------------------------------------------------------------------------
# Makefile : synthesis and layout flow of the bonded soft-bit merger
# ---------------------------------------------------------------------------
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := top-place
export TMPDIR := /tmp

THREADS  ?= 8
BUILD    := build
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# The SRAM views are the kit's (libs.ref/sg13g2_sram): the platform's copy of
# the 1P Liberty gives A_DOUT a maximum load of 6.4e-14 pF.
bsm_carrier_SHORT      := carrier
bsm_carrier_RTL        := $(sort $(wildcard rtl/common/*.v rtl/carrier/*.v))
bsm_carrier_BLACKBOXES :=
bsm_carrier_SYNTH_LIBS := $(SRAM_KIT)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
bsm_carrier_MACRO_LIBS := $(bsm_carrier_SYNTH_LIBS)
bsm_carrier_MACRO_LEFS := $(SRAM_KIT)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
bsm_carrier_TOP_LAYER  := Metal5
bsm_carrier_SCAN       := core_clk 0 4
bsm_carrier_DENSITY    := 0.60
bsm_carrier_GPL_SCRIPT := flow/global_place.tcl

# The top's synthesis leaves the partition a black box, but reads the 1P
# SRAM's view for the partition's files that it parses.
ABSTRACT := $(BUILD)/bsm_carrier/abstract
bsm_top_SHORT      := top
bsm_top_RTL        := $(sort $(wildcard rtl/common/*.v rtl/carrier/*.v rtl/top/*.v))
bsm_top_BLACKBOXES := bsm_carrier
bsm_top_SYNTH_LIBS := $(SRAM_KIT)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(bsm_carrier_SYNTH_LIBS)
bsm_top_MACRO_LIBS := $(SRAM_KIT)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(ABSTRACT)/bsm_carrier_slow_1p08V_125C.lib
bsm_top_MACRO_LEFS := $(SRAM_KIT)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(ABSTRACT)/bsm_carrier.lef
bsm_top_TOP_LAYER  := TopMetal1
bsm_top_SCAN       := core_clk 16 4 tck 20 1
bsm_top_DENSITY    := 0.60
bsm_top_GPL_SCRIPT := flow/bsm_top/global_place.tcl

# Stages after the floorplan read the partition's timing views as well.
bsm_carrier_VIEWS :=
bsm_top_VIEWS     := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(ABSTRACT)/bsm_carrier_$(corner).lib)

LEVELS := bsm_carrier bsm_top
MODES  := func bist shift capture

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage's stamp holds the hash of its inputs and settings, and is rewritten
# only when that hash changes, so a stage is redone when the content of an
# input changes and never for a date alone. The thread count is no setting.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := $$(sort $$(wildcard constraints/$(1)/*.sdc))
# The layout stages read flow.sdc and what it sources; the mode files are
# read only by the timing reports and sign-off.
$(1)_FLOW_SDC := $$(addprefix constraints/$(1)/,environment.sdc flow.sdc interface.sdc)
$(1)_SETTINGS := LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) \
    MACRO_LIBS="$$($(1)_MACRO_LIBS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
    TOP_LAYER=$$($(1)_TOP_LAYER) FLOW_SDC=constraints/$(1)/flow.sdc \
    SCAN_CHAINS="$$($(1)_SCAN)" PLACE_DENSITY=$$($(1)_DENSITY)
$(1)_ENV := $$($(1)_SETTINGS) THREADS=$(THREADS)
$(1)_OPENROAD := flow/setup.tcl flow/settings.tcl flow/constraints.tcl $$($(1)_FLOW_SDC)

# Synthesis
$$($(1)_DIR)/1_synth.stamp: $$($(1)_RTL) flow/synthesis.tcl FORCE
	$$(call stamp,$$($(1)_BLACKBOXES) $$($(1)_SYNTH_LIBS))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	@echo "$(1): synthesis"
	@DESIGN=$(1) OUT_DIR=$$($(1)_DIR) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	    MACRO_LIBS="$$($(1)_SYNTH_LIBS)" PERIOD_PS=7518 \
	    yosys -c flow/synthesis.tcl > $$($(1)_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }

# Layout stages, each from the checkpoint before it
$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v flow/$(1)/floorplan.tcl $$($(1)_OPENROAD) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/3_scan.stamp: $$($(1)_DIR)/2_floorplan.odb flow/scan_replace.tcl $$($(1)_OPENROAD) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/4_grid.stamp: $$($(1)_DIR)/3_scan.odb flow/$(1)/grid.tcl $$($(1)_OPENROAD) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/5_global_place.stamp: $$($(1)_DIR)/4_grid.odb $$($(1)_GPL_SCRIPT) $$($(1)_OPENROAD) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/6_scan_stitch.stamp: $$($(1)_DIR)/5_global_place.odb flow/scan_stitch.tcl $$($(1)_OPENROAD) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/7_detail_place.stamp: $$($(1)_DIR)/6_scan_stitch.odb flow/detail_place.tcl $$($(1)_OPENROAD) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/timing.stamp: $$($(1)_DIR)/7_detail_place.odb flow/timing_report.tcl $$($(1)_OPENROAD) $$($(1)_SDC) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_SETTINGS) $(MODES))

$$($(1)_DIR)/2_floorplan.odb:     SCRIPT := flow/$(1)/floorplan.tcl
$$($(1)_DIR)/3_scan.odb:          SCRIPT := flow/scan_replace.tcl
$$($(1)_DIR)/4_grid.odb:          SCRIPT := flow/$(1)/grid.tcl
$$($(1)_DIR)/5_global_place.odb:  SCRIPT := $$($(1)_GPL_SCRIPT)
$$($(1)_DIR)/6_scan_stitch.odb:   SCRIPT := flow/scan_stitch.tcl
$$($(1)_DIR)/7_detail_place.odb:  SCRIPT := flow/detail_place.tcl
$$($(1)_DIR)/reports/timing.rpt:  SCRIPT := flow/timing_report.tcl

$$($(1)_DIR)/%.odb: $$($(1)_DIR)/%.stamp
	@echo "$(1): $$*"
	@$$($(1)_ENV) $(OPENROAD) $$(SCRIPT) > $$($(1)_DIR)/$$*.log 2>&1 || { tail -30 $$($(1)_DIR)/$$*.log; exit 1; }
$$($(1)_DIR)/reports/timing.rpt: $$($(1)_DIR)/timing.stamp
	@echo "$(1): timing report"
	@for mode in $(MODES); do \
	    $$($(1)_ENV) MODE=$$$$mode $(OPENROAD) $$(SCRIPT) > $$($(1)_DIR)/timing_$$$$mode.log 2>&1 \
	        || { tail -30 $$($(1)_DIR)/timing_$$$$mode.log; exit 1; }; \
	    echo "$$$$mode: $$$$(grep -h -E '^(worst slack|tns)' $$($(1)_DIR)/reports/timing_$$$$mode.rpt | tr '\n' ' ')"; \
	done | tee $$@

# Floorplan and scan check
$$($(1)_DIR)/check.stamp: $$($(1)_DIR)/7_detail_place.odb scripts/check_floorplan.tcl FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/reports/floorplan_check.rpt: $$($(1)_DIR)/check.stamp
	@echo "$(1): floorplan check"
	@$$($(1)_ENV) CHECK_DB=$$($(1)_DIR)/7_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $$@.log 2>&1 \
	    || { grep -E "^(PASS|FAIL|check_floorplan|Error)" $$@.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_floorplan)" $$@.log > $$@
	@rm $$@.log

.PHONY: $$($(1)_SHORT)-synth $$($(1)_SHORT)-floorplan $$($(1)_SHORT)-scan $$($(1)_SHORT)-grid \
        $$($(1)_SHORT)-global $$($(1)_SHORT)-stitch $$($(1)_SHORT)-place $$($(1)_SHORT)-timing \
        $$($(1)_SHORT)-check
$$($(1)_SHORT)-synth:     $$($(1)_DIR)/1_synth.v
$$($(1)_SHORT)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$$($(1)_SHORT)-scan:      $$($(1)_DIR)/3_scan.odb
$$($(1)_SHORT)-grid:      $$($(1)_DIR)/4_grid.odb
$$($(1)_SHORT)-global:    $$($(1)_DIR)/5_global_place.odb
$$($(1)_SHORT)-stitch:    $$($(1)_DIR)/6_scan_stitch.odb
$$($(1)_SHORT)-place:     $$($(1)_DIR)/7_detail_place.odb
$$($(1)_SHORT)-timing:    $$($(1)_DIR)/reports/timing.rpt
$$($(1)_SHORT)-check:     $$($(1)_DIR)/reports/floorplan_check.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS of each level
# ---------------------------------------------------------------------------
# The top's spare cells go on a grid over its rows alone, and its global
# routing starts with diodes at the partitions' pins, and its detailed
# routing stops after 20 passes. Its clock tree, global routing and final
# timing scale wire capacitance per corner as the sign-off's extraction
# does (flow/bsm_top/corner_rc.tcl). The partition's tree is the tree
# builder's own. The top's trunk and H-tree
# are placed by its own script, which balances its registers against the
# partition's insertion written beside the abstract.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

bsm_carrier_SPARE_SCRIPT := flow/spare_cells.tcl
bsm_carrier_CTS_SCRIPT := flow/clock_tree.tcl
bsm_carrier_GRT_SCRIPT := flow/global_route.tcl
bsm_carrier_DRT_SCRIPT := flow/detail_route.tcl
bsm_carrier_ANT_SCRIPT := flow/antenna.tcl
bsm_carrier_FINAL_SCRIPT := flow/final.tcl
bsm_carrier_CTS_INPUTS :=
bsm_carrier_LEFS       := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(bsm_carrier_MACRO_LEFS)
bsm_carrier_GDS        := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_KIT)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
bsm_carrier_GDS_EMPTY  := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

bsm_carrier_ROUTED     := 12_antenna

# The top's routed database goes through an ECO stage, which repairs what
# the extracted timing at the sign-off's capacitance scale still misses and
# routes the changed nets again (flow/bsm_top/eco.tcl).
bsm_top_ROUTED     := 12_eco
bsm_top_SPARE_SCRIPT := flow/bsm_top/spare_cells.tcl
bsm_top_CTS_SCRIPT := flow/bsm_top/clock_tree.tcl
bsm_top_GRT_SCRIPT := flow/bsm_top/global_route.tcl
bsm_top_DRT_SCRIPT := flow/bsm_top/detail_route.tcl
bsm_top_ANT_SCRIPT := flow/bsm_top/antenna.tcl
bsm_top_FINAL_SCRIPT := flow/bsm_top/final.tcl
bsm_top_CTS_INPUTS := $(ABSTRACT)/bsm_carrier_slow_1p08V_125C.insertion
bsm_top_BACKEND_EXTRA := flow/bsm_top/corner_rc.tcl
bsm_top_LEFS       := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(bsm_top_MACRO_LEFS)
bsm_top_GDS        := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_KIT)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                      $(BUILD)/bsm_carrier/final.gds
bsm_top_GDS_SCRIPT := flow/bsm_top/slits.py
bsm_top_GDS_EMPTY  := RM_IHPSG13_(1P|2P)_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

define backend_rules
$(1)_BACKEND := flow/corners.tcl flow/corner_report.tcl $$($(1)_OPENROAD) $$($(1)_VIEWS) $$($(1)_BACKEND_EXTRA)

$$($(1)_DIR)/8_spare_cells.stamp: $$($(1)_DIR)/7_detail_place.odb $$($(1)_SPARE_SCRIPT) $$($(1)_OPENROAD) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/9_clock_tree.stamp: $$($(1)_DIR)/8_spare_cells.odb $$($(1)_CTS_SCRIPT) $$($(1)_BACKEND) $$($(1)_CTS_INPUTS) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/10_global_route.stamp: $$($(1)_DIR)/9_clock_tree.odb $$($(1)_GRT_SCRIPT) $$($(1)_BACKEND) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/11_detail_route.stamp: $$($(1)_DIR)/10_global_route.odb $$($(1)_DRT_SCRIPT) $$($(1)_BACKEND) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/12_antenna.stamp: $$($(1)_DIR)/11_detail_route.odb $$($(1)_ANT_SCRIPT) $$($(1)_BACKEND) FORCE
	$$(call stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/final.stamp: $$($(1)_DIR)/$$($(1)_ROUTED).odb $$($(1)_FINAL_SCRIPT) $$($(1)_BACKEND) FORCE
	$$(call stamp,$$($(1)_SETTINGS))

$$($(1)_DIR)/8_spare_cells.odb:   SCRIPT := $$($(1)_SPARE_SCRIPT)
$$($(1)_DIR)/9_clock_tree.odb:    SCRIPT := $$($(1)_CTS_SCRIPT)
$$($(1)_DIR)/10_global_route.odb: SCRIPT := $$($(1)_GRT_SCRIPT)
$$($(1)_DIR)/11_detail_route.odb: SCRIPT := $$($(1)_DRT_SCRIPT)
$$($(1)_DIR)/12_antenna.odb:      SCRIPT := $$($(1)_ANT_SCRIPT)
$$($(1)_DIR)/final.odb:           SCRIPT := $$($(1)_FINAL_SCRIPT)
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef $$($(1)_DIR)/final.sdc: $$($(1)_DIR)/final.odb

# GDS
# The DEF is streamed with the platform's layer map, and the cells and
# macros are taken from their GDS. The top's wide TopMetal2 collectors then
# get their slits (flow/bsm_top/slits.py), which the database does not hold. The technology file names its LEFs
# relative to the DEF's folder: streamed from elsewhere, the GDS would lose
# its vias.
$$($(1)_DIR)/gds.stamp: $$($(1)_DIR)/final.def $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map $$($(1)_LEFS) $$($(1)_GDS) \
        $$($(1)_GDS_SCRIPT) FORCE
	$$(call stamp,)
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/gds.stamp
	@echo "$(1): GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	    --output $$($(1)_DIR)/klayout.lyt --lef-files $$($(1)_LEFS) --reference-dir $$($(1)_DIR) \
	    --map-files $(PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='$$($(1)_GDS_EMPTY)' \
	    klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/final.def -rd in_files="$$($(1)_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$$($(1)_DIR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $$($(1)_DIR)/gds.log 2>&1 || { tail -30 $$($(1)_DIR)/gds.log; exit 1; }
	@$$(if $$($(1)_GDS_SCRIPT),klayout -zz -rd gds=$$@ -r $$($(1)_GDS_SCRIPT) >> $$($(1)_DIR)/gds.log 2>&1 \
	    || { tail -30 $$($(1)_DIR)/gds.log; rm -f $$@; exit 1; },true)

# Layout picture
$$($(1)_DIR)/reports/layout.png: $$($(1)_DIR)/final.gds flow/layout_picture.py
	@echo "$(1): layout picture"
	@klayout -zz -rd gds=$$< -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$$@ \
	    -r flow/layout_picture.py > $$($(1)_DIR)/layout_picture.log 2>&1 || { tail -30 $$($(1)_DIR)/layout_picture.log; exit 1; }

.PHONY: $$($(1)_SHORT)-spares $$($(1)_SHORT)-cts $$($(1)_SHORT)-grt $$($(1)_SHORT)-route \
        $$($(1)_SHORT)-antenna $$($(1)_SHORT)-final $$($(1)_SHORT)-gds $$($(1)_SHORT)-picture
$$($(1)_SHORT)-spares:  $$($(1)_DIR)/8_spare_cells.odb
$$($(1)_SHORT)-cts:     $$($(1)_DIR)/9_clock_tree.odb
$$($(1)_SHORT)-grt:     $$($(1)_DIR)/10_global_route.odb
$$($(1)_SHORT)-route:   $$($(1)_DIR)/11_detail_route.odb
$$($(1)_SHORT)-antenna: $$($(1)_DIR)/12_antenna.odb
$$($(1)_SHORT)-final:   $$($(1)_DIR)/final.odb
$$($(1)_SHORT)-gds:     $$($(1)_DIR)/final.gds
$$($(1)_SHORT)-picture: $$($(1)_DIR)/reports/layout.png
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

$(bsm_top_DIR)/12_eco.stamp: $(bsm_top_DIR)/12_antenna.odb flow/bsm_top/eco.tcl flow/bsm_top/extract.tcl flow/bsm_top/join_gaps.tcl \
        $(bsm_top_BACKEND) FORCE
	$(call stamp,$(bsm_top_SETTINGS))
$(bsm_top_DIR)/12_eco.odb: SCRIPT := flow/bsm_top/eco.tcl
.PHONY: top-eco
top-eco: $(bsm_top_DIR)/12_eco.odb
CARRIER := $(bsm_carrier_DIR)

# ---------------------------------------------------------------------------
# Partition abstract
# ---------------------------------------------------------------------------
# The top reads the routed partition as a LEF and one Liberty view a corner,
# each view written in a session of its own. CARRIER_ABSTRACT=7_detail_place
# gives views of the placed partition, with an ideal clock, for early work
# at the top.
CORNERS          := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CARRIER_ABSTRACT ?= final

$(ABSTRACT)/abstract.stamp: $(CARRIER)/$(CARRIER_ABSTRACT).odb flow/abstract.tcl $(bsm_carrier_OPENROAD) FORCE
	$(call stamp,$(bsm_carrier_SETTINGS) ABSTRACT_SOURCE=$(CARRIER_ABSTRACT))
$(ABSTRACT)/bsm_carrier.lef $(bsm_top_VIEWS) $(ABSTRACT)/bsm_carrier_slow_1p08V_125C.insertion &: \
        $(ABSTRACT)/abstract.stamp
	@echo "bsm_carrier: abstract of $(CARRIER_ABSTRACT)"
	@for corner in $(CORNERS); do \
	    $(bsm_carrier_ENV) ABSTRACT_SOURCE=$(CARRIER_ABSTRACT) CORNER=$$corner $(OPENROAD) flow/abstract.tcl \
	        > $(ABSTRACT)/$$corner.log 2>&1 || { tail -30 $(ABSTRACT)/$$corner.log; exit 1; }; \
	done

.PHONY: carrier-abstract
carrier-abstract: $(ABSTRACT)/bsm_carrier.lef

# ---------------------------------------------------------------------------
# Check on a bad floorplan
# ---------------------------------------------------------------------------
# The floorplan check must reject a partition whose west SRAM is turned back
# to R0, whose sample pins were moved to the south edge and one of whose
# chains is cut.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(bsm_carrier_DIR)/7_detail_place.odb
	@$(bsm_carrier_ENV) $(OPENROAD) tests/cases/floorplan_bad/bsm_carrier_bad.tcl \
	    > $(bsm_carrier_DIR)/floorplan_bad.log 2>&1 || { tail -30 $(bsm_carrier_DIR)/floorplan_bad.log; exit 1; }
	@if $(bsm_carrier_ENV) CHECK_DB=$(bsm_carrier_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(bsm_carrier_DIR)/reports/floorplan_bad.rpt 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@echo "check_floorplan rejects the bad floorplan:"
	@grep FAIL $(bsm_carrier_DIR)/reports/floorplan_bad.rpt

# The top's bad floorplan needs the placed top, so it runs outside CI.
.PHONY: check-floorplan-bad-top
check-floorplan-bad-top: $(bsm_top_DIR)/7_detail_place.odb
	@$(bsm_top_ENV) $(OPENROAD) tests/cases/floorplan_bad/bsm_top_bad.tcl \
	    > $(bsm_top_DIR)/floorplan_bad.log 2>&1 || { tail -30 $(bsm_top_DIR)/floorplan_bad.log; exit 1; }
	@if $(bsm_top_ENV) CHECK_DB=$(bsm_top_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(bsm_top_DIR)/reports/floorplan_bad.rpt 2>&1; then \
	    echo "check_floorplan passed a bad top floorplan"; exit 1; \
	fi
	@echo "check_floorplan rejects the bad top floorplan:"
	@grep FAIL $(bsm_top_DIR)/reports/floorplan_bad.rpt

# Antenna estimate of the nets at the partitions' pins, from the top's
# global-route guides
.PHONY: top-diode-estimate
top-diode-estimate: $(bsm_top_DIR)/10_global_route.odb scripts/partition_diodes.tcl
	@DIODE_DB=$< DIODE_LEF=$(PLATFORM)/lef/sg13g2_stdcell.lef $(OPENROAD) scripts/partition_diodes.tcl \
	    > $(bsm_top_DIR)/reports/partition_diodes.rpt 2>&1 || { tail -5 $(bsm_top_DIR)/reports/partition_diodes.rpt; exit 1; }
	@grep "^partition_diodes:" $(bsm_top_DIR)/reports/partition_diodes.rpt

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: carrier-check check-floorplan-bad early flat-timing-bad

-include mk/verify.mk mk/eco1_src.mk mk/eco1.mk mk/eco2.mk mk/rev2.mk mk/masks.mk
-include mk/scan.mk mk/flat.mk mk/physical.mk mk/signoff.mk mk/bist.mk mk/handoff.mk mk/gds_checks.mk
