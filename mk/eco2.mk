# ---------------------------------------------------------------------------
# eco2.mk : release 1.2, power recovery on release 1.1
# ---------------------------------------------------------------------------

ECO2_DIR      := $(BUILD)/eco2
ECO2_CARRIER  := $(ECO2_DIR)/bsm_carrier
ECO2_TOP      := $(ECO2_DIR)/bsm_top
ECO2_SUMS     := eco/eco2/release_1.1.sha256
ECO2_BASELINE := $(BUILD)/signoff/baseline
ECO2_JOBS     ?= 4

# The partition's changed nets are routed in the edit session on every
# routing layer, so its fill is drawn again on Metal1 to Metal5. The top's
# are routed whole on Metal2 to Metal5 with every other wire held, which
# keeps the trunk and H-tree wires, and its fill is drawn again on those
# layers and on Metal1. The partitions' pins are on Metal4.
ECO2_LAYERS                  := Metal2 Metal3 Metal4 Metal5
ECO2_bsm_carrier_ROUTE       := session
ECO2_bsm_top_ROUTE           := scratch
ECO2_bsm_carrier_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
ECO2_bsm_top_FILL_LAYERS     := Metal1 Metal2 Metal3 Metal4 Metal5
ECO2_bsm_carrier_ROUTED      := 1_edit.odb 2_route.odb
ECO2_bsm_top_ROUTED          := 2_route.def

# Levers of each level and the margins that the edit keeps (flow SDC, slow
# setup); the sign-off judges every mode afterwards.
ECO2_bsm_carrier_LEVERS := downsize unbuffer
ECO2_bsm_top_LEVERS     := leaves leveling downsize unbuffer
ECO2_LEAF_SHIFT_PS      := 10
ECO2_SETUP_MARGIN       := 0.30
ECO2_SETUP_FLOOR        := 0.12
ECO2_HOLD_MARGIN        := 0.03

# ---------------------------------------------------------------------------
# Release 1.1 as the start
# ---------------------------------------------------------------------------
# The partition must be release 1.1's and the top release 1.0's, which
# release 1.1 kept.
$(ECO2_DIR)/bsm_carrier_start.ok: $(ECO1_CARRIER)/final.v $(ECO1_CARRIER)/final.def $(ECO2_SUMS)
$(ECO2_DIR)/bsm_top_start.ok: $(bsm_top_DIR)/final.v $(bsm_top_DIR)/final.def $(ECO2_SUMS)
$(ECO2_DIR)/%_start.ok:
	@mkdir -p $(@D)
	@grep "/$*/final\." $(ECO2_SUMS) | sed "s| build/| $(BUILD)/|" > $@.sums
	@[ "$$(wc -l < $@.sums)" = 2 ] || { echo "eco2: $(ECO2_SUMS) has no sums for $*"; exit 1; }
	@sha256sum --check --strict $@.sums > $@.log 2>&1 || { cat $@.log; echo "eco2: $* differs from release 1.1"; rm -f $@; exit 1; }
	@echo "eco2: $* is release 1.1"; cp $@.log $@

# ---------------------------------------------------------------------------
# Baseline
# ---------------------------------------------------------------------------
# Release 1.1's power with the partition taken over its 256-QAM window, and
# the sign-off's parasitics of each corner, which the edit reads. The top
# counts each partition at the windowed figure, which its configuration
# states: the run stops if the partition's run gives another.
ECO2_BASE_CARRIER := $(ECO2_BASELINE)/bsm_carrier_eco1_window
ECO2_BASE_TOP     := $(ECO2_BASELINE)/bsm_top_eco1_window

$(ECO2_BASE_CARRIER)/report.json: $(ECO2_DIR)/bsm_carrier_start.ok $(ECO1_CARRIER)/final.gds $(ECO1_CARRIER)/1_synth.v \
        signoff/baseline/bsm_carrier_eco1_window.toml
	@echo "bsm_carrier: release 1.1 baseline (power over the 256-QAM window, parasitics)"
	@mkdir -p $(ECO2_BASELINE)
	@signoff run signoff/baseline/bsm_carrier_eco1_window.toml --only power,parasitics -j $(ECO2_JOBS) \
	    --out $(ECO2_BASE_CARRIER) > $(ECO2_BASELINE)/bsm_carrier.log 2>&1 || { cat $(ECO2_BASELINE)/bsm_carrier.log; rm -f $@; exit 1; }
	@python3 scripts/power_baseline.py $@ --verdict PARTIAL --check power --check parasitics

$(ECO2_BASE_TOP)/report.json: $(ECO2_BASE_CARRIER)/report.json $(ECO2_DIR)/bsm_top_start.ok $(ECO1_TOP)/final.gds \
        $(ECO1_TOP)/1_synth.v signoff/baseline/bsm_top_eco1_window.toml
	@echo "bsm_top: release 1.1 baseline (power, parasitics)"
	@python3 scripts/power_baseline.py $< --verdict PARTIAL --macro-mw signoff/baseline/bsm_top_eco1_window.toml
	@signoff run signoff/baseline/bsm_top_eco1_window.toml --only power,parasitics -j $(ECO2_JOBS) \
	    --out $(ECO2_BASE_TOP) > $(ECO2_BASELINE)/bsm_top.log 2>&1 || { cat $(ECO2_BASELINE)/bsm_top.log; rm -f $@; exit 1; }
	@python3 scripts/power_baseline.py $@ --verdict PARTIAL --check power --check parasitics

# Release 1.0 over the same window, for its own scaled IR check
$(ECO2_BASELINE)/bsm_carrier_window/report.json: $(bsm_carrier_DIR)/final.gds signoff/baseline/bsm_carrier_window.toml
	@echo "bsm_carrier: release 1.0 power over the 256-QAM window"
	@mkdir -p $(ECO2_BASELINE)
	@signoff run signoff/baseline/bsm_carrier_window.toml --only power -j $(ECO2_JOBS) \
	    --out $(ECO2_BASELINE)/bsm_carrier_window > $(ECO2_BASELINE)/bsm_carrier_window.log 2>&1 \
	    || { cat $(ECO2_BASELINE)/bsm_carrier_window.log; rm -f $@; exit 1; }
	@python3 scripts/power_baseline.py $@ --verdict PARTIAL --check power
$(ECO2_BASELINE)/bsm_top_window/report.json: $(ECO2_BASELINE)/bsm_carrier_window/report.json $(bsm_top_DIR)/final.gds \
        signoff/baseline/bsm_top_window.toml
	@echo "bsm_top: release 1.0 power with the windowed partitions"
	@python3 scripts/power_baseline.py $< --verdict PARTIAL --macro-mw signoff/baseline/bsm_top_window.toml
	@signoff run signoff/baseline/bsm_top_window.toml --only power -j $(ECO2_JOBS) \
	    --out $(ECO2_BASELINE)/bsm_top_window > $(ECO2_BASELINE)/bsm_top_window.log 2>&1 \
	    || { cat $(ECO2_BASELINE)/bsm_top_window.log; rm -f $@; exit 1; }
	@python3 scripts/power_baseline.py $@ --verdict PARTIAL --check power

.PHONY: power-baseline-1.0
power-baseline-1.0: $(ECO2_BASELINE)/bsm_top_window/report.json
	@python3 scripts/power_baseline.py $(ECO2_BASELINE)/bsm_carrier_window/report.json $< --print

.PHONY: power-baseline
power-baseline: $(ECO2_BASE_TOP)/report.json
	@python3 scripts/power_baseline.py $(ECO2_BASE_CARRIER)/report.json $(ECO2_BASE_TOP)/report.json --print

# ---------------------------------------------------------------------------
# ECO stage of each level
# ---------------------------------------------------------------------------
# The edit judges each lever on the sign-off's parasitics and activity and
# writes the database with the changed nets unrouted, a scratch session
# routes them with every other wire held, and the final session takes their
# wiring back, draws fill and writes the views.
ECO2_bsm_carrier_START := $(ECO1_CARRIER)
ECO2_bsm_top_START     := $(ECO1_TOP)
ECO2_bsm_carrier_BASE  := $(ECO2_BASE_CARRIER)
ECO2_bsm_top_BASE      := $(ECO2_BASE_TOP)
ECO2_bsm_carrier_LIBS  := $(bsm_carrier_MACRO_LIBS)
ECO2_bsm_top_LIBS      := $(patsubst $(ABSTRACT)/%,$(ECO2_CARRIER)/abstract/%,$(bsm_top_MACRO_LIBS))
ECO2_STAGED ?= bsm_carrier
ECO2_bsm_carrier_SCRIPTS :=
ECO2_bsm_top_SCRIPTS     := flow/eco2/leveling.tcl
ECO2_bsm_carrier_VIEWS :=
ECO2_bsm_top_VIEWS     := $(ECO2_CARRIER)/abstract/bsm_carrier.lef
ECO2_bsm_carrier_LEFS  := $(bsm_carrier_LEFS)
ECO2_bsm_top_LEFS      := $(ECO1_bsm_top_LEFS)
ECO2_bsm_carrier_GDS   := $(bsm_carrier_GDS)
ECO2_bsm_top_GDS       := $(filter-out $(ECO1_CARRIER)/final.gds,$(ECO1_bsm_top_GDS)) $(ECO2_CARRIER)/final.gds

define eco2_level
ECO2_$(1)_ENV := $$($(1)_SETTINGS) THREADS=$(THREADS) BUILD_DIR=$(ECO2_DIR)/$(1) \
    MACRO_LIBS="$$(ECO2_$(1)_LIBS)" START_DB=$$(ECO2_$(1)_START)/final.odb START_DIR=$$(ECO2_$(1)_START) \
    SPEF_DIR=$$(ECO2_$(1)_BASE)/parasitics POWER_LOADS=$$(ECO2_$(1)_BASE)/power/ports.sdc \
    ACTIVITY=$$(ECO2_$(1)_BASE)/activity/activity.tcl ECO_LEVERS="$$(ECO2_$(1)_LEVERS)" \
    ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_SETUP_FLOOR=$(ECO2_SETUP_FLOOR) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
    ECO_LEAF_SHIFT_PS=$(ECO2_LEAF_SHIFT_PS) \
    ECO_LAYERS="$(ECO2_LAYERS)" ECO_FILL_LAYERS="$$(ECO2_$(1)_FILL_LAYERS)" ECO_ROUTE=$$(ECO2_$(1)_ROUTE) \
    LEFS="$$(ECO2_$(1)_LEFS)" ECO_ROUTE_PASSES=16

$(ECO2_DIR)/$(1)/1_edit.stamp: $(ECO2_DIR)/$(1)_start.ok $$(ECO2_$(1)_START)/final.odb $$(ECO2_$(1)_BASE)/report.json \
        flow/eco2/edit.tcl $$(ECO2_$(1)_SCRIPTS) flow/settings.tcl flow/constraints.tcl $$($(1)_FLOW_SDC) $$(ECO2_$(1)_VIEWS) \
        $$(ECO2_$(1)_LIBS) FORCE
	$$(call stamp,$$(ECO2_$(1)_LEVERS) $(ECO2_SETUP_MARGIN) $(ECO2_SETUP_FLOOR) $(ECO2_HOLD_MARGIN) \
	    $$(ECO2_$(1)_FILL_LAYERS) $$(ECO2_$(1)_ROUTE) $$(if $$(filter leaves,$$(ECO2_$(1)_LEVERS)),$(ECO2_LEAF_SHIFT_PS)))
$(ECO2_DIR)/$(1)/1_edit.odb: $(ECO2_DIR)/$(1)/1_edit.stamp
	@echo "$(1): ECO 2 edit"
	@$$(ECO2_$(1)_ENV) $(OPENROAD) flow/eco2/edit.tcl > $(ECO2_DIR)/$(1)/1_edit.log 2>&1 || { tail -30 $(ECO2_DIR)/$(1)/1_edit.log; exit 1; }
	@grep "^edit:" $(ECO2_DIR)/$(1)/1_edit.log

$(ECO2_DIR)/$(1)/2_route.stamp: $(ECO2_DIR)/$(1)/1_edit.odb flow/eco2/route.tcl flow/eco1/wires.tcl $$(ECO2_$(1)_LEFS) FORCE
	$$(call stamp,$(ECO2_LAYERS) 16)
$(ECO2_DIR)/$(1)/2_route.def: $(ECO2_DIR)/$(1)/2_route.stamp
	@echo "$(1): ECO 2 routing"
	@$$(ECO2_$(1)_ENV) $(OPENROAD) flow/eco2/route.tcl > $(ECO2_DIR)/$(1)/2_route.log 2>&1 || { tail -30 $(ECO2_DIR)/$(1)/2_route.log; exit 1; }
	@grep "^route:" $(ECO2_DIR)/$(1)/2_route.log

$(ECO2_DIR)/$(1)/final.stamp: $$(addprefix $(ECO2_DIR)/$(1)/,$$(ECO2_$(1)_ROUTED)) flow/eco2/final.tcl flow/eco1/wires.tcl $$($(1)_BACKEND) FORCE
	$$(call stamp,$$(ECO2_$(1)_FILL_LAYERS) $$(ECO2_$(1)_ROUTE))
$(ECO2_DIR)/$(1)/final.odb: $(ECO2_DIR)/$(1)/final.stamp
	@echo "$(1): ECO 2 final"
	@$$(ECO2_$(1)_ENV) $(OPENROAD) flow/eco2/final.tcl > $(ECO2_DIR)/$(1)/final.log 2>&1 || { tail -30 $(ECO2_DIR)/$(1)/final.log; exit 1; }
	@grep "^final:" $(ECO2_DIR)/$(1)/final.log
$(ECO2_DIR)/$(1)/final.def $(ECO2_DIR)/$(1)/final.v $(ECO2_DIR)/$(1)/final.spef $(ECO2_DIR)/$(1)/final.sdc: \
    $(ECO2_DIR)/$(1)/final.odb
$(ECO2_DIR)/$(1)/2_route.odb $(ECO2_DIR)/$(1)/eco_nets.txt $(ECO2_DIR)/$(1)/reports/eco_cells.rpt: $(ECO2_DIR)/$(1)/1_edit.odb

endef

# GDS, streamed as at release 1.0
define eco2_gds
$(ECO2_DIR)/$(1)/gds.stamp: $(ECO2_DIR)/$(1)/final.def $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map \
        $$(ECO2_$(1)_LEFS) $$(ECO2_$(1)_GDS) $$($(1)_GDS_SCRIPT) FORCE
	$$(call stamp,)
$(ECO2_DIR)/$(1)/final.gds: $(ECO2_DIR)/$(1)/gds.stamp
	@echo "$(1): GDS of release 1.2"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	    --output $(ECO2_DIR)/$(1)/klayout.lyt --lef-files $$(ECO2_$(1)_LEFS) --reference-dir $(ECO2_DIR)/$(1) \
	    --map-files $(PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='$$($(1)_GDS_EMPTY)' \
	    klayout -zz -rd design_name=$(1) -rd in_def=$(ECO2_DIR)/$(1)/final.def -rd in_files="$$(ECO2_$(1)_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$(ECO2_DIR)/$(1)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_DIR)/$(1)/gds.log 2>&1 || { tail -30 $(ECO2_DIR)/$(1)/gds.log; exit 1; }
	@$$(if $$($(1)_GDS_SCRIPT),klayout -zz -rd gds=$$@ -r $$($(1)_GDS_SCRIPT) >> $(ECO2_DIR)/$(1)/gds.log 2>&1 \
	    || { tail -30 $(ECO2_DIR)/$(1)/gds.log; rm -f $$@; exit 1; },true)
endef
$(foreach level,$(ECO2_STAGED),$(eval $(call eco2_level,$(level))))
$(foreach level,$(LEVELS),$(eval $(call eco2_gds,$(level))))

# The top of release 1.2 is release 1.1's top database (release 1.0's), read
# with the ECO partition's views, and its GDS is streamed again with the ECO
# partition. Its own levers, judged in the edit session, did not route
# (runs/eco2.rst); ECO2_STAGED = bsm_carrier bsm_top runs them.
ifeq ($(filter bsm_top,$(ECO2_STAGED)),)
$(ECO2_TOP)/final.odb: $(ECO2_DIR)/bsm_top_start.ok $(ECO1_TOP)/final.odb
	@mkdir -p $(@D)
	@for view in final.odb final.def final.v final.spef final.sdc metal_fill.json; do cp $(ECO1_TOP)/$$view $(@D)/$$view; done
	@echo "bsm_top: release 1.1's database and views copied"
$(ECO2_TOP)/final.def $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef $(ECO2_TOP)/final.sdc: $(ECO2_TOP)/final.odb
endif

# The top's edit reads the new partition's views
$(ECO2_DIR)/bsm_top/1_edit.stamp: $(ECO2_CARRIER)/abstract/bsm_carrier.lef

# Abstract, one corner a session
$(ECO2_CARRIER)/abstract/abstract.stamp: $(ECO2_CARRIER)/final.odb flow/abstract.tcl $(bsm_carrier_OPENROAD) FORCE
	$(call stamp,$(bsm_carrier_SETTINGS) ABSTRACT_SOURCE=final)
$(ECO2_CARRIER)/abstract/bsm_carrier.lef: $(ECO2_CARRIER)/abstract/abstract.stamp
	@echo "bsm_carrier: abstract of release 1.2"
	@for corner in $(CORNERS); do \
	    $(ECO2_bsm_carrier_ENV) ABSTRACT_SOURCE=final CORNER=$$corner $(OPENROAD) flow/abstract.tcl \
	        > $(ECO2_CARRIER)/abstract/$$corner.log 2>&1 || { tail -30 $(ECO2_CARRIER)/abstract/$$corner.log; exit 1; }; \
	done
$(foreach corner,$(CORNERS),$(ECO2_CARRIER)/abstract/bsm_carrier_$(corner).lib): $(ECO2_CARRIER)/abstract/bsm_carrier.lef

.PHONY: eco2 eco2-carrier eco2-top
eco2-carrier: $(ECO2_CARRIER)/final.gds $(ECO2_CARRIER)/abstract/bsm_carrier.lef
eco2-top: $(ECO2_TOP)/final.gds
eco2: eco2-carrier eco2-top

# ---------------------------------------------------------------------------
# Masks of release 1.2 against release 1.1
# ---------------------------------------------------------------------------
# ECO 2 is an all-layer revision, so base layers may differ: the report
# lists every changed mask for the chip team, and only a comparison that
# does not run (status 2) fails.
MASKS_ECO2 := $(foreach level,$(LEVELS),$(ECO2_DIR)/reports/masks_$(level).txt)

.PHONY: masks-eco2
masks-eco2: $(MASKS_ECO2)

$(MASKS_ECO2): $(ECO2_DIR)/reports/masks_%.txt: $(ECO1_DIR)/%/final.gds $(ECO2_DIR)/%/final.gds $(MASK_DIFF) $(MASKS_LAYERS)
	@mkdir -p $(@D) && rm -f $@
	@echo "$*: masks of release 1.2 against release 1.1"
	@status=0; $(call mask_diff,$(word 1,$^),$(word 2,$^),$@.part) > $(ECO2_DIR)/reports/masks_$*.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ]; then tail -25 $(ECO2_DIR)/reports/masks_$*.log; exit $$status; fi
	@mv $@.part $@
	@grep -E "^changed masks:" $@

# ---------------------------------------------------------------------------
# Picture of the resized and removed cells
# ---------------------------------------------------------------------------
ECO2_PICTURES := $(foreach level,$(ECO2_STAGED),$(ECO2_DIR)/$(level)/reports/eco2.png)

$(ECO2_DIR)/%/reports/eco2.png: $(ECO2_DIR)/%/final.odb flow/eco2/picture.py
	@mkdir -p $(@D)
	@IN_DB=$< START_DB=$(ECO2_$*_START)/final.odb ECO_CELLS=$(ECO2_DIR)/$*/reports/eco_cells.rpt \
	    TITLE="$* release 1.2: cells changed by ECO 2" OUT_PNG=$@ \
	    openroad -python -no_splash -exit -threads $(THREADS) flow/eco2/picture.py \
	    > $(ECO2_DIR)/$*/picture.log 2>&1 || { tail -20 $(ECO2_DIR)/$*/picture.log; rm -f $@; exit 1; }
	@grep "^eco2_picture:" $(ECO2_DIR)/$*/picture.log

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURES)

# ---------------------------------------------------------------------------
# Power breakdown and worst paths
# ---------------------------------------------------------------------------
# The breakdown of a power run by unit, cell and clock network, for the
# baseline and for release 1.2's own runs, and each level's worst setup and
# hold paths of releases 1.1 and 1.2.
POWER_BREAKDOWN := $(BUILD)/power_breakdown
WORST_PATH_RUNS ?= bsm_carrier_eco1 bsm_top_eco1 bsm_carrier_eco2 bsm_top_eco2
ECO2_CARRIER_MW  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
                       $(BUILD)/signoff/bsm_carrier_eco2/report.json)

.PHONY: power-breakdown power-breakdown-eco2 worst-paths
power-breakdown: $(ECO2_BASE_TOP)/report.json
	@python3 scripts/power_breakdown.py $(ECO2_BASE_CARRIER) --out $(POWER_BREAKDOWN)/bsm_carrier_eco1_window
	@python3 scripts/power_breakdown.py $(ECO2_BASE_TOP) --macro-mw bsm_carrier=44.475 \
	    --partition-report bsm_carrier=$(ECO2_BASE_CARRIER)/report.json --out $(POWER_BREAKDOWN)/bsm_top_eco1_window

power-breakdown-eco2: $(BUILD)/signoff/bsm_carrier_eco2/report.json $(BUILD)/signoff/bsm_top_eco2/report.json
	@python3 scripts/power_breakdown.py $(BUILD)/signoff/bsm_carrier_eco2 --out $(POWER_BREAKDOWN)/bsm_carrier_eco2
	@python3 scripts/power_breakdown.py $(BUILD)/signoff/bsm_top_eco2 --macro-mw bsm_carrier=$(ECO2_CARRIER_MW) \
	    --partition-report bsm_carrier=$(BUILD)/signoff/bsm_carrier_eco2/report.json --out $(POWER_BREAKDOWN)/bsm_top_eco2

worst-paths:
	@mkdir -p $(BUILD)/worst_paths
	@for run in $(WORST_PATH_RUNS); do \
	    python3 scripts/worst_paths.py $(BUILD)/signoff/$$run -o $(BUILD)/worst_paths/$$run.txt || exit 1; \
	done

# ---------------------------------------------------------------------------
# Clock latency of every top sink against release 1.1
# ---------------------------------------------------------------------------
# Each sink of core_clk at the top (registers, clock gates, SRAMs and the
# partitions' clock pins) at slow and fast on each release's sign-off
# parasitics, grouped by the cell that drives its clock net. A group with a
# sink more than 10 ps from release 1.1 fails.
LATENCY_DIR := $(ECO2_DIR)/latency
LATENCY_ENV  = $(bsm_top_SETTINGS) THREADS=$(THREADS)

$(LATENCY_DIR)/bsm_top_1.1.tsv: $(ECO1_TOP)/final.odb $(ECO2_BASE_TOP)/report.json scripts/group_latency.tcl
	@mkdir -p $(@D)
	@$(LATENCY_ENV) MACRO_LIBS="$(patsubst $(ABSTRACT)/%,$(ECO1_CARRIER)/abstract/%,$(bsm_top_MACRO_LIBS))" \
	    LATENCY_DB=$< LATENCY_SPEF_DIR=$(ECO2_BASE_TOP)/parasitics LATENCY_OUT=$@ \
	    $(OPENROAD) scripts/group_latency.tcl > $(LATENCY_DIR)/bsm_top_1.1.log 2>&1 || { tail -20 $(LATENCY_DIR)/bsm_top_1.1.log; exit 1; }
$(LATENCY_DIR)/bsm_top_1.2.tsv: $(ECO2_TOP)/final.odb $(BUILD)/signoff/bsm_top_eco2/report.json scripts/group_latency.tcl
	@mkdir -p $(@D)
	@$(LATENCY_ENV) MACRO_LIBS="$(ECO2_bsm_top_LIBS)" \
	    LATENCY_DB=$< LATENCY_SPEF_DIR=$(BUILD)/signoff/bsm_top_eco2/parasitics LATENCY_OUT=$@ \
	    $(OPENROAD) scripts/group_latency.tcl > $(LATENCY_DIR)/bsm_top_1.2.log 2>&1 || { tail -20 $(LATENCY_DIR)/bsm_top_1.2.log; exit 1; }

.PHONY: group-latency
group-latency: $(LATENCY_DIR)/bsm_top_1.1.tsv $(LATENCY_DIR)/bsm_top_1.2.tsv scripts/group_latency.py
	@python3 scripts/group_latency.py $(word 1,$^) $(word 2,$^) --out $(LATENCY_DIR)/bsm_top_groups.txt
