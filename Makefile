include tools/tools.mk

BUILD := build
SIGNOFF := signoff
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
GROUP_RTL := $(call design_files,designs/trk_group.json)
TOP_RTL := $(call design_files,design.json)
FLOW_COMMON := flow/load.tcl flow/scan_rules.tcl

GROUP_NETLIST := $(BUILD)/synth/trk_group/trk_group.v
TOP_NETLIST := $(BUILD)/synth/madoc_trk/madoc_trk.v
GROUP_SDC := constraints/trk_group.func.sdc
TOP_SDC := constraints/madoc_trk.func.sdc
GROUP_LEF := $(BUILD)/group/abstract/trk_group.lef
GROUP_TIMING := $(BUILD)/group/abstract/trk_group_slow.lib
GROUP_GDS := $(BUILD)/group/final/trk_group.gds
GROUP_PARASITICS := $(BUILD)/group/abstract/trk_group.nominal.spef
TOP_LEF := $(BUILD)/top/abstract/madoc_trk.lef
TOP_PARASITICS := $(BUILD)/top/abstract/madoc_trk.nominal.spef
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan_shift
GROUP_VIEWS_LIB := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/group/abstract/trk_group_$(corner).lib)
TOP_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/top/abstract/madoc_trk_$(mode)_$(corner).lib))

.PHONY: all synth-group synth-top floorplan-group floorplan-top place-group place-top \
        groute-group groute-top route-group route-top final-group final-top views-group views-top \
        check-floorplan check-floorplan-top check-clocks check-flat-timing check-views \
        check-levels-group check-levels-top check-pins clock-table targets early decap-capacitance \
        equivalence-group test signoff scan-description handoff pictures model eco-tree synth-eco eco-top final-eco views-eco eco3-tree synth-eco3 eco3-connections metal-top final-top-eco3 views-top-eco3 scan-description-eco3 masks-eco3 targets-eco3 checks-eco3 pictures-eco3 picture-eco3 check-spares-eco3 \
        power-tables power-tables-cases pictures-lp scan-description-lp masks-lp check-spares-lp chain-links-lp power-tables-lp targets-lp checks-lp lp-tree synth-lp-group synth-lp-top final-lp-group views-lp-group final-lp-top views-lp-top         scan-description-eco targets-eco checks-eco pictures-eco clean FORCE

all: place-group place-top

# A stage runs again only when the digest of its inputs changes. The digest file is
# rewritten only when its content differs, so make sees its date move only then.
define digest
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# synthesis
synth-group: $(GROUP_NETLIST)
synth-top: $(TOP_NETLIST)

$(BUILD)/synth/trk_group/inputs.sha256: FORCE
	$(call digest,$(GROUP_RTL) $(GROUP_SDC) tools/synth.tcl)
$(GROUP_NETLIST): $(BUILD)/synth/trk_group/inputs.sha256
	$(call synthesize,trk_group,$(@D),$(GROUP_RTL),$(GROUP_SDC),,)

$(BUILD)/synth/madoc_trk/inputs.sha256: $(GROUP_TIMING) FORCE
	$(call digest,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(GROUP_TIMING))
$(TOP_NETLIST): $(BUILD)/synth/madoc_trk/inputs.sha256
	$(call synthesize,madoc_trk,$(@D),$(TOP_RTL),$(TOP_SDC),trk_group,$(GROUP_TIMING))

# GDS merges and views follow the same rule, so that a level's GDS is merged again only when its
# DEF or the merge's inputs change, and the bytes that a level's sign-off judged are those merged
# into the top.

# the same, for a stage whose settings are given on its command line: $(call digest_settings,FILES,SETTINGS)
define digest_settings
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# layout, one folder a level:
# $(call layout_level,FOLDER,LEVEL,NETLIST,SDC,BLOCK_LEF,BLOCK_LIB,BLOCK_GDS,SHIFT_SDC,ROUTE_INPUT,FINAL_INPUT)
# A level whose scan shift paths need hold repair of their own routes from 5_shift, and
# finishes from 6_eco, which repairs them again on the routed design.
define layout_level
$(BUILD)/$(1)/env = FLOW_LEVEL=$(2) FLOW_RESULTS=$(BUILD)/$(1) FLOW_NETLIST=$(3) FLOW_SDC="$(4)" \
    FLOW_BLOCK_LEF="$(5)" FLOW_BLOCK_LIB="$(6)" FLOW_THREADS=$(LAYOUT_THREADS)

$(BUILD)/$(1)/1_floorplan.sha256: $(3) $(5) $(6) FORCE
	$$(call digest,$(3) $(4) $(5) $(6) $(FLOW_COMMON) flow/$(2).tcl flow/floorplan.tcl)
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=netlist $$(call layout,flow/floorplan.tcl,$$(@D)/1_floorplan.log)

$(BUILD)/$(1)/2_scan.sha256: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call digest,$(BUILD)/$(1)/1_floorplan.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/scan.tcl)
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/2_scan.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=1_floorplan $$(call layout,flow/scan.tcl,$$(@D)/2_scan.log)

$(BUILD)/$(1)/3_grid.sha256: $(BUILD)/$(1)/2_scan.odb FORCE
	$$(call digest,$(BUILD)/$(1)/2_scan.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/grid.tcl)
$(BUILD)/$(1)/3_grid.odb: $(BUILD)/$(1)/3_grid.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=2_scan $$(call layout,flow/grid.tcl,$$(@D)/3_grid.log)

$(BUILD)/$(1)/4_place.sha256: $(BUILD)/$(1)/3_grid.odb FORCE
	$$(call digest,$(BUILD)/$(1)/3_grid.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/place.tcl)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=3_grid $$(call layout,flow/place.tcl,$$(@D)/4_place.log)

$(BUILD)/$(1)/5_cts.sha256: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call digest,$(BUILD)/$(1)/4_place.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/cts.tcl)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=4_place $$(call layout,flow/cts.tcl,$$(@D)/5_cts.log)

$(BUILD)/$(1)/5_shift.sha256: $(BUILD)/$(1)/5_cts.odb FORCE
	$$(call digest,$(BUILD)/$(1)/5_cts.odb $(8) $(FLOW_COMMON) flow/$(2).tcl flow/shift_hold.tcl)
$(BUILD)/$(1)/5_shift.odb: $(BUILD)/$(1)/5_shift.sha256
	$$($(BUILD)/$(1)/env) FLOW_SDC="$(8)" FLOW_INPUT=5_cts $$(call layout,flow/shift_hold.tcl,$$(@D)/5_shift.log)

$(BUILD)/$(1)/6_groute.sha256: $(BUILD)/$(1)/$(9).odb FORCE
	$$(call digest,$(BUILD)/$(1)/$(9).odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/groute.tcl)
$(BUILD)/$(1)/6_groute.odb: $(BUILD)/$(1)/6_groute.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=$(9) $$(call layout,flow/groute.tcl,$$(@D)/6_groute.log)

$(BUILD)/$(1)/6_route.sha256: $(BUILD)/$(1)/6_groute.odb FORCE
	$$(call digest,$(BUILD)/$(1)/6_groute.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/route.tcl)
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=6_groute $$(call layout,flow/route.tcl,$$(@D)/6_route.log)

$(BUILD)/$(1)/6_eco.sha256: $(BUILD)/$(1)/6_route.odb FORCE
	$$(call digest,$(BUILD)/$(1)/6_route.odb $(8) $(FLOW_COMMON) flow/$(2).tcl flow/shift_eco.tcl)
$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_eco.sha256
	$$($(BUILD)/$(1)/env) FLOW_SDC="$(8)" FLOW_INPUT=6_route $$(call layout,flow/shift_eco.tcl,$$(@D)/6_eco.log)

$(BUILD)/$(1)/7_final.sha256: $(BUILD)/$(1)/$(10).odb FORCE
	$$(call digest,$(BUILD)/$(1)/$(10).odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/final.tcl)
$(BUILD)/$(1)/7_final.odb: $(BUILD)/$(1)/7_final.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=$(10) $$(call layout,flow/final.tcl,$$(@D)/7_final.log)

$(BUILD)/$(1)/final/$(2).gds.sha256: $(BUILD)/$(1)/7_final.odb $(7) FORCE
	$$(call digest,$(BUILD)/$(1)/final/$(2).def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(5) $(7))
$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/final/$(2).gds.sha256
	klayout -zz -r flow/gds.py -rd top=$(2) -rd in_def=$(BUILD)/$(1)/final/$(2).def -rd out=$$@ \
	    -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(KIT_LEFS) $(5)" -rd cells="$(KIT_GDS) $(7)" > $(BUILD)/$(1)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }

$(BUILD)/$(1)/final/$(2).png: $(BUILD)/$(1)/final/$(2).gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEF="$(KIT_LEFS) $(5)" IMAGE_DEF=$(BUILD)/$(1)/final/$(2).def IMAGE_FILE=$$@ \
	    openroad -no_init -exit flow/image.tcl > $(BUILD)/$(1)/final/image.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final/image.log; exit 1; }
endef

# views and layouts of the kit's cells and SRAMs, for the GDS merge and pictures
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
kit_file = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2) $(PDK_ROOT)/ihp-sg13g2/libs.ref/*/$(1)/$(2)))
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LEFS = $(call kit_file,lef,sg13g2_tech.lef) $(call kit_file,lef,sg13g2_stdcell.lef) \
    $(foreach sram,$(SRAMS),$(call kit_file,lef,$(sram).lef))
KIT_GDS = $(call kit_file,gds,sg13g2_stdcell.gds) $(foreach sram,$(SRAMS),$(call kit_file,gds,$(sram).gds))

$(eval $(call layout_level,group,trk_group,$(GROUP_NETLIST),$(GROUP_SDC),,,,,5_cts,6_route))
$(eval $(call layout_level,top,madoc_trk,$(TOP_NETLIST),$(TOP_SDC),$(GROUP_LEF),$(GROUP_TIMING),$(GROUP_GDS),constraints/madoc_trk.scan_shift.sdc,5_shift,6_eco))

floorplan-group: $(BUILD)/group/1_floorplan.odb
floorplan-top: $(BUILD)/top/1_floorplan.odb
place-group: $(BUILD)/group/4_place.odb
place-top: $(BUILD)/top/4_place.odb
views-group: $(GROUP_LEF) $(GROUP_TIMING)
views-top: $(TOP_LEF) $(TOP_TIMING)
groute-group: $(BUILD)/group/6_groute.odb
groute-top: $(BUILD)/top/6_groute.odb
route-group: $(BUILD)/group/6_route.odb
route-top: $(BUILD)/top/6_route.odb
final-group: $(GROUP_GDS) $(BUILD)/group/final/trk_group.png
final-top: $(BUILD)/top/final/madoc_trk.gds $(BUILD)/top/final/madoc_trk.png

# nominal parasitics of a routed level, extracted by openroad as sign-off extracts them:
# $(call extract,FOLDER,LEVEL,BLOCK_LEF,SPEF)
define extract
@mkdir -p $(dir $(4))
EXTRACT_BLOCK_LEF="$(3)" EXTRACT_DEF=$(BUILD)/$(1)/final/$(2).def EXTRACT_SPEF=$(4) \
    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(BUILD)/$(1)/extract.log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/extract.log; exit 1; }
endef

$(GROUP_PARASITICS).sha256: $(BUILD)/group/7_final.odb FORCE
	$(call digest,$(BUILD)/group/final/trk_group.def flow/extract.tcl)
$(GROUP_PARASITICS): $(GROUP_PARASITICS).sha256
	$(call extract,group,trk_group,,$@)

# the routed partition as the top sees it; each corner's timing view comes from a session of its own
$(BUILD)/group/abstract/views.sha256: $(GROUP_PARASITICS) FORCE
	$(call digest,$(BUILD)/group/final/trk_group.def $(GROUP_PARASITICS) $(GROUP_SDC) $(FLOW_COMMON) flow/trk_group.tcl flow/abstract.tcl flow/parasitics.tcl flow/antenna.tcl)
$(GROUP_LEF) $(GROUP_TIMING): $(BUILD)/group/abstract/views.sha256
	$($(BUILD)/group/env) FLOW_INPUT=7_final FLOW_PARASITICS=$(GROUP_PARASITICS) FLOW_CORNER=slow \
	    $(call layout,flow/abstract.tcl,$(BUILD)/group/abstract_slow.log)
	$($(BUILD)/group/env) FLOW_INPUT=7_final FLOW_PARASITICS=$(GROUP_PARASITICS) FLOW_CORNER=typ \
	    $(call layout,flow/abstract.tcl,$(BUILD)/group/abstract_typ.log)
	$($(BUILD)/group/env) FLOW_INPUT=7_final FLOW_PARASITICS=$(GROUP_PARASITICS) FLOW_CORNER=fast \
	    $(call layout,flow/abstract.tcl,$(BUILD)/group/abstract_fast.log)

$(TOP_PARASITICS).sha256: $(BUILD)/top/7_final.odb $(GROUP_LEF) FORCE
	$(call digest,$(BUILD)/top/final/madoc_trk.def $(GROUP_LEF) flow/extract.tcl)
$(TOP_PARASITICS): $(TOP_PARASITICS).sha256
	$(call extract,top,madoc_trk,$(GROUP_LEF),$@)

# the whole block as the chip sees it, both levels flat; a session for each mode and corner
# $(call top_views,FOLDER,PARASITICS[,GROUP_NETLIST,GROUP_PARASITICS])
define top_views
for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(1)/abstract VIEW_CONSTRAINTS=constraints \
    VIEW_NETLIST=$(1)/final/madoc_trk.v VIEW_PARASITICS=$(2) \
    VIEW_GROUP_NETLIST=$(or $(3),$(BUILD)/group/final/trk_group.v) VIEW_GROUP_PARASITICS=$(or $(4),$(GROUP_PARASITICS)) \
    FLOW_THREADS=$(LAYOUT_THREADS) $(call layout,flow/block_view.tcl,$(1)/abstract_$${mode}_$${corner}.log) || exit 1; \
done; done
endef
$(BUILD)/top/abstract/views.sha256: $(TOP_PARASITICS) $(GROUP_PARASITICS) FORCE
	$(call digest,$(BUILD)/top/final/madoc_trk.v $(TOP_PARASITICS) $(BUILD)/group/final/trk_group.v $(GROUP_PARASITICS) \
	    $(wildcard constraints/madoc_trk.*.sdc) flow/block_view.tcl flow/parasitics.tcl)
$(TOP_TIMING) &: $(BUILD)/top/abstract/views.sha256
	$(call top_views,$(BUILD)/top,$(TOP_PARASITICS))

# the routed top as the chip sees it, with the antenna values of its pins
$(BUILD)/top/abstract/lef.sha256: $(BUILD)/top/7_final.odb $(GROUP_LEF) FORCE
	$(call digest,$(BUILD)/top/final/madoc_trk.def $(GROUP_LEF) $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/block_lef.tcl flow/antenna.tcl)
$(TOP_LEF): $(BUILD)/top/abstract/lef.sha256
	$($(BUILD)/top/env) FLOW_INPUT=7_final $(call layout,flow/block_lef.tcl,$(BUILD)/top/block_lef.log)

# floorplan and scan rules on the placed design
check-floorplan: $(BUILD)/group/4_place.odb
	$($(BUILD)/group/env) FLOW_INPUT=4_place $(call layout,scripts/check_floorplan.tcl,$(BUILD)/group/check_floorplan.log)
	@grep -E '^(FAIL|PASS|    )' $(BUILD)/group/check_floorplan.log

check-floorplan-top: $(BUILD)/top/4_place.odb
	$($(BUILD)/top/env) FLOW_INPUT=4_place $(call layout,scripts/check_floorplan.tcl,$(BUILD)/top/check_floorplan.log)
	@grep -E '^(FAIL|PASS|    )' $(BUILD)/top/check_floorplan.log

# targets across the levels that sign-off does not measure
# Flat timing takes each level from its sign-off run. The top's latest database, with wires
# estimated from its placement, stands in until the top has a run of its own, and the checks
# then fail on the missing data.
TARGETS_OUT ?= $(BUILD)/targets
TARGETS_THREADS := 4
GROUP_SIGNOFF_RUN ?= $(BUILD)/signoff/group_full
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/top_full
TOP_DATABASE ?= $(lastword $(wildcard $(BUILD)/top/5_cts.odb $(BUILD)/top/6_route.odb $(BUILD)/top/7_final.odb))
flat_env = GROUP_SIGNOFF=$(GROUP_SIGNOFF_RUN) TOP_SIGNOFF=$(TOP_SIGNOFF_RUN) \
    TOP_ESTIMATE=$(TARGETS_OUT)/top_estimate TOP_CONSTRAINTS=constraints
show_table = grep -vE '^(read |\[INFO|\[WARNING|generated-by)' $(1)

# The estimate is written again on every run. Its database is no prerequisite, so that a check
# never starts a layout stage.
define top_estimate
@test -n "$(TOP_DATABASE)" || { echo "missing: $(BUILD)/top/5_cts.odb or a later stage"; exit 1; }
@mkdir -p $(TARGETS_OUT)
$($(BUILD)/top/env) FLOW_RESULTS=$(patsubst %/,%,$(dir $(TOP_DATABASE))) FLOW_INPUT=$(basename $(notdir $(TOP_DATABASE))) \
    FLOW_THREADS=$(TARGETS_THREADS) TARGETS_OUT=$(TARGETS_OUT) $(call layout,scripts/top_estimate.tcl,$(TARGETS_OUT)/top_estimate.log)
endef

check-clocks:
	$(top_estimate)
	$(flat_env) FLAT_CORNER=slow FLAT_MODE=func $(call timing_session,$(TARGETS_THREADS),scripts/check_clocks.tcl)

# clock arrivals at both corners from the sign-off runs, without a placement estimate in their
# place; the limits are judged at the slow corner only
clock-table:
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	for corner in slow fast; do \
	    rm -f $(TARGETS_OUT)/clocks_$$corner.tsv; \
	    $(flat_env) TOP_ESTIMATE= FLAT_CORNER=$$corner FLAT_MODE=func CLOCK_TABLE=$(TARGETS_OUT)/clocks_$$corner.tsv \
	        $(call timing_session,$(TARGETS_THREADS),scripts/check_clocks.tcl) \
	        > $(TARGETS_OUT)/clocks_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|clock figures|missing|Error)' $(TARGETS_OUT)/clocks_$$corner.log; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	python3 scripts/clock_table.py $(TARGETS_OUT)/clocks_slow.tsv $(TARGETS_OUT)/clocks_fast.tsv --rst $(TARGETS_OUT)/clocks.rst

check-flat-timing:
	$(top_estimate)
	$(flat_env) python3 scripts/flat_timing.py --out $(TARGETS_OUT) --threads $(TARGETS_THREADS) \
	    --session "$(call timing_session,{threads},{script})"

# view against flat timing at every partition pin and block port, from the sign-off runs; flat
# timing runs in the layout tool, which joins both levels' parasitics on a net across a partition's edge
# A view may read at most VIEW_MARGIN better than flat timing, the margin that the integration
# notes ask chip integration to keep at a partition's pins when it times the block by the views.
VIEWS_OUT ?= $(BUILD)/views
VIEW_MARGIN := 0.02
GROUP_VIEWS ?= $(BUILD)/group/abstract
BLOCK_VIEWS ?= $(BUILD)/top/abstract
view_case = $${mode}_$${corner}
view_session = GROUP_SIGNOFF=$(GROUP_SIGNOFF_RUN) TOP_SIGNOFF=$(TOP_SIGNOFF_RUN) TOP_CONSTRAINTS=constraints \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner VIEW_THREADS=$(TARGETS_THREADS) VIEW_SIDE=$(1) \
    VIEW_TSV=$(VIEWS_OUT)/$(1)_$(view_case).tsv $(2) $(call layout,scripts/view_timing.tcl,$(VIEWS_OUT)/$(1)_$(view_case).log)

check-views:
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	for mode in func scan_shift; do for corner in slow fast; do \
	    $(call view_session,flat,VIEW_SDC=$(VIEWS_OUT)/flat_$(view_case).sdc); \
	    $(call view_session,group_view,GROUP_VIEWS=$(GROUP_VIEWS)); \
	done; done
	python3 scripts/view_tables.py wrapper --out $(VIEWS_OUT) --netlist $(TOP_SIGNOFF_RUN)/layout/final.v
	for mode in func scan_shift; do for corner in slow fast; do \
	    $(call view_session,block_view,BLOCK_VIEWS=$(BLOCK_VIEWS) BLOCK_WRAPPER=$(VIEWS_OUT)/madoc_trk_chip.v \
	        BLOCK_PORTS=$(VIEWS_OUT)/ports_$(view_case).tcl); \
	done; done
	python3 scripts/view_tables.py tables --out $(VIEWS_OUT) --tolerance $(VIEW_MARGIN)

GROUP_RESULTS ?= $(BUILD)/group
check-levels-group:
	@mkdir -p $(TARGETS_OUT)
	$($(BUILD)/group/env) FLOW_RESULTS=$(GROUP_RESULTS) FLOW_THREADS=$(TARGETS_THREADS) SIGNOFF_RUN=$(GROUP_SIGNOFF_RUN) \
	    $(call layout,scripts/check_levels.tcl,$(TARGETS_OUT)/levels_group.log)
	@$(call show_table,$(TARGETS_OUT)/levels_group.log)

TOP_RESULTS ?= $(BUILD)/top
check-levels-top:
	@mkdir -p $(TARGETS_OUT)
	$($(BUILD)/top/env) FLOW_RESULTS=$(TOP_RESULTS) FLOW_THREADS=$(TARGETS_THREADS) SIGNOFF_RUN=$(TOP_SIGNOFF_RUN) \
	    $(call layout,scripts/check_levels.tcl,$(TARGETS_OUT)/levels_top.log)
	@$(call show_table,$(TARGETS_OUT)/levels_top.log)

# every check runs, and the target fails if any of them failed
targets:
	@status=0; \
	for check in check-clocks check-flat-timing check-views check-levels-group check-levels-top; do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# constraints and placement before routing, a level at a time
early: $(BUILD)/group/4_place.odb
	signoff run $(SIGNOFF)/trk_group.toml --early $(BUILD)/group/4_place.def
	if [ -f $(BUILD)/top/4_place.def ]; then \
	    signoff run $(SIGNOFF)/madoc_trk.toml --early $(BUILD)/top/4_place.def; \
	else \
	    $(MAKE) synth-top && signoff run $(SIGNOFF)/madoc_trk.toml --early $(TOP_NETLIST); \
	fi

# release 1.4's partition through placement, with the floorplan check
.PHONY: ci-flow-lp
ci-flow-lp: $(BUILD)/lp/group_route/4_place.odb
	$($(BUILD)/lp/group_route/env) FLOW_INPUT=4_place $(call layout,scripts/check_floorplan.tcl,$(BUILD)/lp/group_route/check_floorplan.log)
	@grep -E '^(FAIL|PASS|    )' $(BUILD)/lp/group_route/check_floorplan.log

# release 1.4's top through placement, with the floorplan check
# Its floorplan takes the pins of release 1.3's routed top and its synthesis the views of the routed
# 1.4 partition, so it builds the layouts of releases 1.0 to 1.3 and the 1.4 partition first.
.PHONY: ci-flow-top-lp equivalence-group-lp equivalence-top-lp
ci-flow-top-lp: $(BUILD)/lp/top_route/4_place.odb
	$($(BUILD)/lp/top_route/env) FLOW_INPUT=4_place $(call layout,scripts/check_floorplan.tcl,$(BUILD)/lp/top_route/check_floorplan.log)
	@grep -E '^(FAIL|PASS|    )' $(BUILD)/lp/top_route/check_floorplan.log

equivalence-group: $(BUILD)/group/4_place.odb
	$(call equivalence,trk_group,$(BUILD)/equivalence/trk_group,$(BUILD)/group/4_place.v,$(BUILD)/synth/trk_group,$(GROUP_RTL),core_clk)

# release 1.4's placed levels against the 1.4 copy's RTL, the top with its partitions as black boxes
# LP_PLACED_GROUP and LP_PLACED_TOP may name a spoiled copy of a netlist, and the check must then fail
LP_PLACED_GROUP ?= $(BUILD)/lp/group_route/4_place.v
LP_PLACED_TOP ?= $(BUILD)/lp/top_route/4_place.v
equivalence-group-lp: $(BUILD)/lp/group_route/4_place.odb
	$(call equivalence,trk_group,$(BUILD)/equivalence/trk_group_lp,$(LP_PLACED_GROUP),$(LP)/synth/trk_group,$(LP_GROUP_RTL),core_clk)
equivalence-top-lp: $(BUILD)/lp/top_route/4_place.odb
	$(call equivalence,madoc_trk,$(BUILD)/equivalence/madoc_trk_lp,$(LP_PLACED_TOP),$(LP)/synth/madoc_trk,$(LP_TOP_RTL) $(partition_box),core_clk$(comma) samp_clk$(comma) scan_clk)

# what CI runs
test:
	scripts/test.sh

# the whole sign-off from a clean checkout: both levels to GDS, the group's run before the top's,
# which needs it, and the project's own checks; every step runs, and any failure fails the target
SIGNOFF_THREADS := 5
SIGNOFF_OUT := $(BUILD)/signoff
# Release 1.1's top, the ECO on release 1.0's routed top, follows with its own run and checks, then
# both levels of release 1.2 and release 1.3's top with theirs, and both levels of release 1.4.
# The runs go in three lanes side by side, each lane's runs one after the other, and each run's
# summary is kept beside its report.
# Make runs a recipe line that names $(MAKE) even under -n, and the lanes' line would then start
# real sign-off runs; it names its sub-makes through SUBMAKE, so that a dry run only prints it.
SUBMAKE = $(MAKE)
SIGNOFF_LANES := trk_group,madoc_trk,madoc_trk_eco1 trk_group_eco2,madoc_trk_eco2,madoc_trk_eco3 trk_group_lp,madoc_trk_lp
signoff:
	$(MAKE) final-group views-group final-top views-top final-eco views-eco \
	    final-group-eco2 views-group-eco2 final-top-eco2 views-top-eco2 synth-eco3 final-top-eco3 views-top-eco3 \
	    final-lp-group views-lp-group final-lp-top views-lp-top
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; lanes=; \
	for lane in $(SIGNOFF_LANES); do \
	    ( failed=0; for name in $$(echo $$lane | tr , ' '); do \
	        signoff run $(SIGNOFF)/$$name.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$name > $(SIGNOFF_OUT)/$$name.txt 2>&1 \
	            || failed=1; \
	        echo "$$name: $$(tail -1 $(SIGNOFF_OUT)/$$name.txt)"; \
	    done; exit $$failed ) & lanes="$$lanes $$!"; \
	done; \
	for lane in $$lanes; do wait $$lane || status=1; done; \
	$(SUBMAKE) --no-print-directory targets GROUP_SIGNOFF_RUN=$(SIGNOFF_OUT)/trk_group \
	    TOP_SIGNOFF_RUN=$(SIGNOFF_OUT)/madoc_trk || status=1; \
	$(SUBMAKE) --no-print-directory reset-sim || status=1; \
	$(SUBMAKE) --no-print-directory scan-description scan-sim-final || status=1; \
	$(SUBMAKE) --no-print-directory checks-eco || status=1; \
	$(SUBMAKE) --no-print-directory checks-eco2 || status=1; \
	$(SUBMAKE) --no-print-directory checks-eco3 || status=1; \
	$(SUBMAKE) --no-print-directory checks-lp || status=1; \
	exit $$status

# scan description of each routed level for the tester, traced from its netlist
SCAN_DESCRIPTION_GROUP := $(BUILD)/group/final/trk_group_scan.csv
SCAN_DESCRIPTION_TOP := $(BUILD)/top/final/madoc_trk_scan.csv
scan_tracing = scripts/scan_description.py tests/scan/chains.py tests/scan/netlist.py

$(SCAN_DESCRIPTION_GROUP): $(BUILD)/group/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(BUILD)/group/final/trk_group.v \
	    --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of trk_group"
$(SCAN_DESCRIPTION_TOP): $(BUILD)/top/7_final.odb $(BUILD)/group/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(BUILD)/top/final/madoc_trk.v --partition $(BUILD)/group/final/trk_group.v \
	    --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of madoc_trk"
scan-description: $(SCAN_DESCRIPTION_GROUP) $(SCAN_DESCRIPTION_TOP)

# functional ECO 1 (release 1.1)
# The patches in eco/ apply to a copy of the released RTL, model and testbench under build/, never
# to the checkout, so that the released design rebuilds as it was signed off. The patched model
# then writes the copy's bench cases.
ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_SOURCES := $(TOP_RTL) $(wildcard tb/* model/*.py) design.json
ECO_RTL = $(addprefix $(ECO_TREE)/,$(TOP_RTL))
ECO_NETLIST := $(ECO)/synth/madoc_trk.v

$(ECO)/tree.sha256: FORCE
	$(call digest,$(ECO_PATCHES) $(ECO_SOURCES) $(wildcard tests/cases/*/*.hex))
$(ECO_TREE)/done: $(ECO)/tree.sha256
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/tests
	cp -r rtl tb model design.json $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	python3 $(ECO_TREE)/model/gen_cases.py > $(ECO)/cases.log 2>&1 || { tail -20 $(ECO)/cases.log; exit 1; }
	touch $@
eco-tree: $(ECO_TREE)/done

$(ECO)/synth/inputs.sha256: $(ECO_TREE)/done $(GROUP_TIMING) FORCE
	$(call digest,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl $(GROUP_TIMING))
$(ECO_NETLIST): $(ECO)/synth/inputs.sha256
	$(call synthesize,madoc_trk,$(@D),$(ECO_RTL),$(TOP_SDC),trk_group,$(GROUP_TIMING))
synth-eco: $(ECO_NETLIST)

# the ECO on the released top's routed database; cells, nets and pins that it changes are listed
# in $(ECO)/top beside the layout
ECO_REGISTERS := u_loop_engine.u_event_queue.running* u_loop_engine.u_event_queue.scan2_excluded* u_loop_engine.lead_enable*
ECO_TOP := $(ECO)/top
$(ECO_TOP)/cones.tcl: $(ECO_NETLIST) $(BUILD)/top/7_final.odb scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_NETLIST) $(BUILD)/top/final/madoc_trk.v \
	    --lef $(call kit_file,lef,sg13g2_stdcell.lef) --registers $(foreach register,$(ECO_REGISTERS),'$(register)') --tcl $@ --report $(@D)/cones.txt
$(ECO_TOP)/7_final.sha256: $(ECO_TOP)/cones.tcl FORCE
	$(call digest,$(BUILD)/top/7_final.odb $(ECO_TOP)/cones.tcl $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/eco.tcl)
$(ECO_TOP)/7_final.odb: $(ECO_TOP)/7_final.sha256
	cp $(BUILD)/top/7_final.odb $(ECO_TOP)/0_release.odb
	$($(BUILD)/top/env) FLOW_RESULTS=$(ECO_TOP) FLOW_INPUT=0_release ECO_CONES=$(ECO_TOP)/cones.tcl \
	    $(call layout,flow/eco.tcl,$(ECO_TOP)/eco.log)
$(ECO_TOP)/final/madoc_trk.gds.sha256: $(ECO_TOP)/7_final.odb $(GROUP_GDS) FORCE
	$(call digest,$(ECO_TOP)/final/madoc_trk.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(GROUP_LEF) $(GROUP_GDS))
$(ECO_TOP)/final/madoc_trk.gds: $(ECO_TOP)/final/madoc_trk.gds.sha256
	klayout -zz -r flow/gds.py -rd top=madoc_trk -rd in_def=$(ECO_TOP)/final/madoc_trk.def -rd out=$@ \
	    -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(KIT_LEFS) $(GROUP_LEF)" -rd cells="$(KIT_GDS) $(GROUP_GDS)" > $(ECO_TOP)/final/gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/final/gds.log; exit 1; }
eco-top: $(ECO_TOP)/7_final.odb
final-eco: $(ECO_TOP)/final/madoc_trk.gds

# views of the ECO's top, as of the released one
ECO_PARASITICS := $(ECO_TOP)/abstract/madoc_trk.nominal.spef
ECO_LEF := $(ECO_TOP)/abstract/madoc_trk.lef
ECO_TIMING := $(subst $(BUILD)/top/,$(ECO_TOP)/,$(TOP_TIMING))
$(ECO_PARASITICS).sha256: $(ECO_TOP)/7_final.odb $(GROUP_LEF) FORCE
	$(call digest,$(ECO_TOP)/final/madoc_trk.def $(GROUP_LEF) flow/extract.tcl)
$(ECO_PARASITICS): $(ECO_PARASITICS).sha256
	$(call extract,eco/top,madoc_trk,$(GROUP_LEF),$@)
$(ECO_TOP)/abstract/views.sha256: $(ECO_PARASITICS) $(GROUP_PARASITICS) FORCE
	$(call digest,$(ECO_TOP)/final/madoc_trk.v $(ECO_PARASITICS) $(BUILD)/group/final/trk_group.v $(GROUP_PARASITICS) \
	    $(wildcard constraints/madoc_trk.*.sdc) flow/block_view.tcl flow/parasitics.tcl)
$(ECO_TIMING) &: $(ECO_TOP)/abstract/views.sha256
	$(call top_views,$(ECO_TOP),$(ECO_PARASITICS))
$(ECO_TOP)/abstract/lef.sha256: $(ECO_TOP)/7_final.odb $(GROUP_LEF) FORCE
	$(call digest,$(ECO_TOP)/final/madoc_trk.def $(GROUP_LEF) $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/block_lef.tcl flow/antenna.tcl)
$(ECO_LEF): $(ECO_TOP)/abstract/lef.sha256
	$($(BUILD)/top/env) FLOW_RESULTS=$(ECO_TOP) FLOW_INPUT=7_final $(call layout,flow/block_lef.tcl,$(ECO_TOP)/block_lef.log)
views-eco: $(ECO_LEF) $(ECO_TIMING)

# the project's own checks on the ECO's layout, against its own sign-off run
SCAN_DESCRIPTION_ECO := $(ECO_TOP)/final/madoc_trk_scan.csv
$(SCAN_DESCRIPTION_ECO): $(ECO_TOP)/7_final.odb $(BUILD)/group/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(ECO_TOP)/final/madoc_trk.v --partition $(BUILD)/group/final/trk_group.v \
	    --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of madoc_trk, release 1.1"
scan-description-eco: $(SCAN_DESCRIPTION_ECO)
eco_checks = GROUP_SIGNOFF_RUN=$(SIGNOFF_OUT)/trk_group TOP_SIGNOFF_RUN=$(SIGNOFF_OUT)/madoc_trk_eco1 \
    TOP_DATABASE=$(ECO_TOP)/7_final.odb TOP_RESULTS=$(ECO_TOP) TARGETS_OUT=$(BUILD)/targets_eco \
    VIEWS_OUT=$(BUILD)/views_eco BLOCK_VIEWS=$(ECO_TOP)/abstract
targets-eco: views-eco
	$(MAKE) --no-print-directory targets $(eco_checks)
checks-eco: views-eco scan-description-eco
	@status=0; \
	$(MAKE) --no-print-directory targets $(eco_checks) || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_CASE=$(ECO_TREE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-sim-eco || status=1; \
	exit $$status

# release 1.2: spare clusters on both routed levels, and release 1.1's added registers on scan
# The group starts from release 1.0's routed partition and the top from release 1.1's routed top.
ECO2 := $(BUILD)/eco2
ECO2_GROUP := $(ECO2)/group
SPARE_RADIUS := 160
SPARE_ROOM := --room 300 --shift 40 --bound 175
spare_grid = python3 scripts/spare_grid.py --radius $(SPARE_RADIUS) $(SPARE_ROOM) --lef $(KIT_LEFS) $(3) --def $(1) --tcl $(2) $(4) > $(2:.tcl=.txt) \
    || { cat $(2:.tcl=.txt); exit 1; }
SPARE_GROUP_SITES := --origin 0 0 \
    --extra 'engine0=g_engine[0].u_engine.control*,g_engine[0].u_engine.request*,g_engine[0].u_engine.step*,g_engine[0].u_engine.epoch*' \
    --extra 'engine1=g_engine[1].u_engine.control*,g_engine[1].u_engine.request*,g_engine[1].u_engine.step*,g_engine[1].u_engine.epoch*' \
    --extra 'slots=slot_*,sweep_*'

$(ECO2_GROUP)/clusters.sha256: $(BUILD)/group/7_final.odb FORCE
	$(call digest_settings,$(BUILD)/group/final/trk_group.def scripts/spare_grid.py,$(SPARE_RADIUS) $(SPARE_ROOM) $(SPARE_GROUP_SITES))
$(ECO2_GROUP)/clusters.tcl: $(ECO2_GROUP)/clusters.sha256
	$(call spare_grid,$(BUILD)/group/final/trk_group.def,$@,,$(SPARE_GROUP_SITES))
$(ECO2_GROUP)/7_final.sha256: $(ECO2_GROUP)/clusters.tcl FORCE
	$(call digest,$(BUILD)/group/7_final.odb $(ECO2_GROUP)/clusters.tcl $(GROUP_SDC) $(FLOW_COMMON) flow/trk_group.tcl flow/spares.tcl)
$(ECO2_GROUP)/7_final.odb: $(ECO2_GROUP)/7_final.sha256
	cp $(BUILD)/group/7_final.odb $(ECO2_GROUP)/0_release.odb
	$($(BUILD)/group/env) FLOW_RESULTS=$(ECO2_GROUP) FLOW_INPUT=0_release SPARE_CLUSTERS=$(ECO2_GROUP)/clusters.tcl \
	    $(call layout,flow/spares.tcl,$(ECO2_GROUP)/spares.log)
spares-group: $(ECO2_GROUP)/7_final.odb

# GDS and views of a routed level, each made again only when the content of its inputs changes
# $(call merge_gds,RESULTS,LEVEL,BLOCK_LEF,BLOCK_GDS)
define merge_gds
$(1)/final/$(2).gds.sha256: $(1)/7_final.odb $(4) FORCE
	$$(call digest,$(1)/final/$(2).def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(3) $(4))
$(1)/final/$(2).gds: $(1)/final/$(2).gds.sha256
	klayout -zz -r flow/gds.py -rd top=$(2) -rd in_def=$(1)/final/$(2).def -rd out=$$@ \
	    -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(KIT_LEFS) $(3)" -rd cells="$(KIT_GDS) $(4)" > $(1)/final/gds.log 2>&1 \
	    || { tail -20 $(1)/final/gds.log; exit 1; }
endef

ECO2_GROUP_PARASITICS := $(ECO2_GROUP)/abstract/trk_group.nominal.spef
ECO2_GROUP_LEF := $(ECO2_GROUP)/abstract/trk_group.lef
ECO2_GROUP_TIMING := $(foreach corner,$(VIEW_CORNERS),$(ECO2_GROUP)/abstract/trk_group_$(corner).lib)
ECO2_GROUP_GDS := $(ECO2_GROUP)/final/trk_group.gds
$(eval $(call merge_gds,$(ECO2_GROUP),trk_group,,))

$(ECO2_GROUP_PARASITICS).sha256: $(ECO2_GROUP)/7_final.odb FORCE
	$(call digest,$(ECO2_GROUP)/final/trk_group.def flow/extract.tcl)
$(ECO2_GROUP_PARASITICS): $(ECO2_GROUP_PARASITICS).sha256
	$(call extract,eco2/group,trk_group,,$@)
$(ECO2_GROUP)/abstract/views.sha256: $(ECO2_GROUP_PARASITICS) FORCE
	$(call digest,$(ECO2_GROUP)/final/trk_group.def $(ECO2_GROUP_PARASITICS) $(GROUP_SDC) $(FLOW_COMMON) flow/trk_group.tcl flow/abstract.tcl flow/parasitics.tcl flow/antenna.tcl)
$(ECO2_GROUP_LEF) $(ECO2_GROUP_TIMING) &: $(ECO2_GROUP)/abstract/views.sha256
	for corner in slow typ fast; do \
	    $($(BUILD)/group/env) FLOW_RESULTS=$(ECO2_GROUP) FLOW_INPUT=7_final FLOW_PARASITICS=$(ECO2_GROUP_PARASITICS) FLOW_CORNER=$$corner \
	        $(call layout,flow/abstract.tcl,$(ECO2_GROUP)/abstract_$$corner.log) || exit 1; \
	done
final-group-eco2: $(ECO2_GROUP_GDS)
views-group-eco2: $(ECO2_GROUP_LEF) $(ECO2_GROUP_TIMING)

# the top: spare clusters, release 1.2's partition, and the running registers on chains 17 to 19
ECO2_TOP := $(ECO2)/top
SPARE_TOP_SITES := --origin 0 40 \
    --extra 'loop_engine=u_loop_engine.*' --extra 'event_queue=u_loop_engine.u_event_queue.*' --extra 'host=u_host.*'
SPARE_SCAN_REGISTERS := u_loop_engine.u_event_queue.running*
SPARE_SCAN_CHAINS := 17 18 19

$(ECO2_TOP)/clusters.sha256: $(ECO_TOP)/7_final.odb FORCE
	$(call digest_settings,$(ECO_TOP)/final/madoc_trk.def $(GROUP_LEF) scripts/spare_grid.py,$(SPARE_RADIUS) $(SPARE_ROOM) $(SPARE_TOP_SITES))
$(ECO2_TOP)/clusters.tcl: $(ECO2_TOP)/clusters.sha256
	$(call spare_grid,$(ECO_TOP)/final/madoc_trk.def,$@,$(GROUP_LEF),$(SPARE_TOP_SITES))
$(ECO2_TOP)/7_final.sha256: $(ECO2_TOP)/clusters.tcl $(ECO2_GROUP_LEF) FORCE
	$(call digest_settings,$(ECO_TOP)/7_final.odb $(ECO2_TOP)/clusters.tcl $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl \
	    flow/spares.tcl flow/scan_added.tcl $(ECO2_GROUP_LEF) $(ECO2_GROUP_TIMING),$(SPARE_SCAN_REGISTERS) $(SPARE_SCAN_CHAINS))
$(ECO2_TOP)/7_final.odb: $(ECO2_TOP)/7_final.sha256
	cp $(ECO_TOP)/7_final.odb $(ECO2_TOP)/0_release.odb
	$($(BUILD)/top/env) FLOW_BLOCK_LEF=$(ECO2_GROUP_LEF) FLOW_BLOCK_LIB=$(ECO2_GROUP)/abstract/trk_group_slow.lib \
	    FLOW_RESULTS=$(ECO2_TOP) FLOW_INPUT=0_release SPARE_CLUSTERS=$(ECO2_TOP)/clusters.tcl SPARE_SCAN=flow/scan_added.tcl \
	    SPARE_SCAN_REGISTERS='$(SPARE_SCAN_REGISTERS)' SPARE_SCAN_CHAINS='$(SPARE_SCAN_CHAINS)' \
	    $(call layout,flow/spares.tcl,$(ECO2_TOP)/spares.log)
spares-top: $(ECO2_TOP)/7_final.odb

ECO2_TOP_PARASITICS := $(ECO2_TOP)/abstract/madoc_trk.nominal.spef
ECO2_TOP_LEF := $(ECO2_TOP)/abstract/madoc_trk.lef
ECO2_TOP_TIMING := $(subst $(BUILD)/top/,$(ECO2_TOP)/,$(TOP_TIMING))
$(eval $(call merge_gds,$(ECO2_TOP),madoc_trk,$(ECO2_GROUP_LEF),$(ECO2_GROUP_GDS)))

$(ECO2_TOP_PARASITICS).sha256: $(ECO2_TOP)/7_final.odb $(ECO2_GROUP_LEF) FORCE
	$(call digest,$(ECO2_TOP)/final/madoc_trk.def $(ECO2_GROUP_LEF) flow/extract.tcl)
$(ECO2_TOP_PARASITICS): $(ECO2_TOP_PARASITICS).sha256
	$(call extract,eco2/top,madoc_trk,$(ECO2_GROUP_LEF),$@)
$(ECO2_TOP)/abstract/views.sha256: $(ECO2_TOP_PARASITICS) $(ECO2_GROUP_PARASITICS) FORCE
	$(call digest,$(ECO2_TOP)/final/madoc_trk.v $(ECO2_TOP_PARASITICS) $(ECO2_GROUP)/final/trk_group.v $(ECO2_GROUP_PARASITICS) \
	    $(wildcard constraints/madoc_trk.*.sdc) flow/block_view.tcl flow/parasitics.tcl)
$(ECO2_TOP_TIMING) &: $(ECO2_TOP)/abstract/views.sha256
	$(call top_views,$(ECO2_TOP),$(ECO2_TOP_PARASITICS),$(ECO2_GROUP)/final/trk_group.v,$(ECO2_GROUP_PARASITICS))
$(ECO2_TOP)/abstract/lef.sha256: $(ECO2_TOP)/7_final.odb $(ECO2_GROUP_LEF) FORCE
	$(call digest,$(ECO2_TOP)/final/madoc_trk.def $(ECO2_GROUP_LEF) $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/block_lef.tcl flow/antenna.tcl)
$(ECO2_TOP_LEF): $(ECO2_TOP)/abstract/lef.sha256
	$($(BUILD)/top/env) FLOW_BLOCK_LEF=$(ECO2_GROUP_LEF) FLOW_BLOCK_LIB=$(ECO2_GROUP)/abstract/trk_group_slow.lib \
	    FLOW_RESULTS=$(ECO2_TOP) FLOW_INPUT=7_final $(call layout,flow/block_lef.tcl,$(ECO2_TOP)/block_lef.log)
final-top-eco2: $(ECO2_TOP)/final/madoc_trk.gds
views-top-eco2: $(ECO2_TOP_LEF) $(ECO2_TOP_TIMING)


# scan descriptions of release 1.2's levels
SCAN_DESCRIPTION_ECO2_GROUP := $(ECO2_GROUP)/final/trk_group_scan.csv
SCAN_DESCRIPTION_ECO2_TOP := $(ECO2_TOP)/final/madoc_trk_scan.csv
$(SCAN_DESCRIPTION_ECO2_GROUP): $(ECO2_GROUP)/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(ECO2_GROUP)/final/trk_group.v --cells $(@:.csv=_cells.csv) \
	    --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of trk_group, release 1.2"
$(SCAN_DESCRIPTION_ECO2_TOP): $(ECO2_TOP)/7_final.odb $(ECO2_GROUP)/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(ECO2_TOP)/final/madoc_trk.v --partition $(ECO2_GROUP)/final/trk_group.v \
	    --cells $(@:.csv=_cells.csv) --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of madoc_trk, release 1.2"
scan-description-eco2: $(SCAN_DESCRIPTION_ECO2_GROUP) $(SCAN_DESCRIPTION_ECO2_TOP)

# spare clusters of each 1.2 level: count, area, utilization, distance from every placed cell to a
# complete cluster, and tie cells; each level's spare list goes to the hand-off
# SPARES_GROUP_DEF and SPARES_TOP_DEF may name a spoiled copy, for the check's bad cases
SPARES_GROUP_DEF ?= $(ECO2_GROUP)/final/trk_group.def
SPARES_TOP_DEF ?= $(ECO2_TOP)/final/madoc_trk.def
SPARE_DISTANCE := 200
check-spares:
	@status=0; \
	python3 scripts/check_spares.py --level trk_group --def $(SPARES_GROUP_DEF) --lef $(KIT_LEFS) \
	    --max-distance $(SPARE_DISTANCE) --max-utilization 52 --list $(ECO2_GROUP)/final/trk_group_spares.csv || status=1; \
	python3 scripts/check_spares.py --level madoc_trk --def $(SPARES_TOP_DEF) --lef $(KIT_LEFS) $(ECO2_GROUP_LEF) \
	    --max-distance $(SPARE_DISTANCE) --list $(ECO2_TOP)/final/madoc_trk_spares.csv || status=1; \
	exit $$status

# the partition's 1.2 timing views against release 1.0's, table by table
VIEW_CHANGE := 0.01
check-group-views-eco2: $(ECO2_GROUP_TIMING) $(GROUP_TIMING)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    echo "== trk_group_$$corner.lib, release 1.0 against 1.2"; \
	    python3 scripts/compare_views.py $(BUILD)/group/abstract/trk_group_$$corner.lib $(ECO2_GROUP)/abstract/trk_group_$$corner.lib \
	        --limit $(VIEW_CHANGE) || status=1; \
	done; \
	exit $$status

# the project's own checks on both 1.2 layouts, against their own sign-off runs
eco2_checks = GROUP_SIGNOFF_RUN=$(SIGNOFF_OUT)/trk_group_eco2 TOP_SIGNOFF_RUN=$(SIGNOFF_OUT)/madoc_trk_eco2 \
    TOP_DATABASE=$(ECO2_TOP)/7_final.odb TOP_RESULTS=$(ECO2_TOP) GROUP_RESULTS=$(ECO2_GROUP) TARGETS_OUT=$(BUILD)/targets_eco2 \
    VIEWS_OUT=$(BUILD)/views_eco2 GROUP_VIEWS=$(ECO2_GROUP)/abstract BLOCK_VIEWS=$(ECO2_TOP)/abstract
targets-eco2: views-group-eco2 views-top-eco2
	$(MAKE) --no-print-directory targets $(eco2_checks)
checks-eco2: views-group-eco2 views-top-eco2 scan-description-eco2
	@status=0; \
	$(MAKE) --no-print-directory targets $(eco2_checks) || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_CASE=$(ECO_TREE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-sim-eco2 || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory check-group-views-eco2 || status=1; \
	exit $$status

# functional ECO 2 (release 1.3): late-record flags in word 1 of the measurement record, made in
# metal from release 1.2's spares on release 1.2's routed top
# The patches of eco/release_1_3 apply after release 1.1's to a copy of its own, as those do.
ECO3 := $(BUILD)/eco3
ECO3_TREE := $(ECO3)/tree
ECO3_PATCHES := $(ECO_PATCHES) $(wildcard eco/release_1_3/rtl.patch eco/release_1_3/model.patch eco/release_1_3/bench.patch)
ECO3_RTL = $(addprefix $(ECO3_TREE)/,$(TOP_RTL))
ECO3_NETLIST := $(ECO3)/synth/madoc_trk.v

$(ECO3)/tree.sha256: FORCE
	$(call digest,$(ECO3_PATCHES) $(ECO_SOURCES) $(wildcard tests/cases/*/*.hex))
$(ECO3_TREE)/done: $(ECO3)/tree.sha256
	rm -rf $(ECO3_TREE) && mkdir -p $(ECO3_TREE)/tests
	cp -r rtl tb model design.json $(ECO3_TREE)/
	cp -r tests/cases $(ECO3_TREE)/tests/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_TREE) < $$patch || exit 1; done
	python3 $(ECO3_TREE)/model/gen_cases.py > $(ECO3)/cases.log 2>&1 || { tail -20 $(ECO3)/cases.log; exit 1; }
	touch $@
eco3-tree: $(ECO3_TREE)/done

# release 1.4: power and area recovery of both levels, and releases 1.5 to 1.7 on the same layout
# flow
# The patches of eco/release_1_4 apply after release 1.3's to a copy of its own, those of
# eco/release_1_5 (the mends of the loop engine, the event queue and the partition's events, with
# the model and the bench runs that go with them) after them, then those of eco/release_1_6 (the
# loop engine's first service state) and last those of eco/release_1_7 (STRONG held while the loop
# engine is busy).
LP := $(BUILD)/lp
LP_TREE := $(LP)/tree
LP_PATCHES := $(ECO3_PATCHES) $(wildcard eco/release_1_4/*.patch) $(wildcard eco/release_1_5/rtl.patch eco/release_1_5/model.patch eco/release_1_5/bench.patch) \
    $(wildcard eco/release_1_6/rtl.patch eco/release_1_6/model.patch eco/release_1_6/bench.patch) \
    $(wildcard eco/release_1_7/rtl.patch eco/release_1_7/model.patch eco/release_1_7/bench.patch)

$(LP)/tree.sha256: FORCE
	$(call digest,$(LP_PATCHES) $(ECO_SOURCES) $(wildcard tests/cases/*/*.hex))
$(LP_TREE)/done: $(LP)/tree.sha256
	rm -rf $(LP_TREE) && mkdir -p $(LP_TREE)/tests
	cp -r rtl tb model design.json $(LP_TREE)/
	cp -r tests/cases $(LP_TREE)/tests/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_TREE) < $$patch || exit 1; done
	python3 $(LP_TREE)/model/gen_cases.py > $(LP)/cases.log 2>&1 || { tail -20 $(LP)/cases.log; exit 1; }
	touch $@
lp-tree: $(LP_TREE)/done

# Both levels are laid out anew from synthesis of the 1.4 copy, with the settings of
# flow/trk_group_lp.tcl and flow/madoc_trk_lp.tcl and the stage scripts of flow/lp, so that the
# earlier releases' stages and results stay as they were. Spare clusters follow the route as in
# release 1.2.
# $(call layout_level_lp,FOLDER,LEVEL,NETLIST,SDC,BLOCK_LEF,BLOCK_LIB,BLOCK_GDS,SHIFT_SDC,ROUTE_INPUT,FINAL_INPUT,SETTINGS,PIN_SOURCE)
# Every signal pin takes its place from the final DEF in PIN_SOURCE, the released level whose pins
# the chip holds.
define layout_level_lp
$(BUILD)/$(1)/env = FLOW_LEVEL=$(11) FLOW_RESULTS=$(BUILD)/$(1) FLOW_NETLIST=$(3) FLOW_SDC="$(4)" \
    FLOW_BLOCK_LEF="$(5)" FLOW_BLOCK_LIB="$(6)" FLOW_THREADS=$(LAYOUT_THREADS) FLOW_PIN_SOURCE=$(12)/final/$(2).def

$(BUILD)/$(1)/1_floorplan.sha256: $(3) $(5) $(6) $(12)/7_final.odb FORCE
	$$(call digest,$(3) $(4) $(5) $(6) $(12)/final/$(2).def $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/lp/floorplan.tcl)
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=netlist $$(call layout,flow/lp/floorplan.tcl,$$(@D)/1_floorplan.log)

$(BUILD)/$(1)/2_scan.sha256: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call digest,$(BUILD)/$(1)/1_floorplan.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/scan.tcl)
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/2_scan.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=1_floorplan $$(call layout,flow/scan.tcl,$$(@D)/2_scan.log)

$(BUILD)/$(1)/3_grid.sha256: $(BUILD)/$(1)/2_scan.odb FORCE
	$$(call digest,$(BUILD)/$(1)/2_scan.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/grid.tcl)
$(BUILD)/$(1)/3_grid.odb: $(BUILD)/$(1)/3_grid.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=2_scan $$(call layout,flow/grid.tcl,$$(@D)/3_grid.log)

$(BUILD)/$(1)/4_place.sha256: $(BUILD)/$(1)/3_grid.odb FORCE
	$$(call digest,$(BUILD)/$(1)/3_grid.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/lp/place.tcl)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=3_grid $$(call layout,flow/lp/place.tcl,$$(@D)/4_place.log)

$(BUILD)/$(1)/5_cts.sha256: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call digest,$(BUILD)/$(1)/4_place.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/lp/cts.tcl)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=4_place $$(call layout,flow/lp/cts.tcl,$$(@D)/5_cts.log)

$(BUILD)/$(1)/5_shift.sha256: $(BUILD)/$(1)/5_cts.odb FORCE
	$$(call digest,$(BUILD)/$(1)/5_cts.odb $(8) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/shift_hold.tcl)
$(BUILD)/$(1)/5_shift.odb: $(BUILD)/$(1)/5_shift.sha256
	$$($(BUILD)/$(1)/env) FLOW_SDC="$(8)" FLOW_INPUT=5_cts $$(call layout,flow/shift_hold.tcl,$$(@D)/5_shift.log)

$(BUILD)/$(1)/6_groute.sha256: $(BUILD)/$(1)/$(9).odb FORCE
	$$(call digest,$(BUILD)/$(1)/$(9).odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/groute.tcl)
$(BUILD)/$(1)/6_groute.odb: $(BUILD)/$(1)/6_groute.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=$(9) $$(call layout,flow/groute.tcl,$$(@D)/6_groute.log)

$(BUILD)/$(1)/6_route.sha256: $(BUILD)/$(1)/6_groute.odb FORCE
	$$(call digest,$(BUILD)/$(1)/6_groute.odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/route.tcl)
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=6_groute $$(call layout,flow/route.tcl,$$(@D)/6_route.log)

$(BUILD)/$(1)/6_eco.sha256: $(BUILD)/$(1)/6_route.odb FORCE
	$$(call digest,$(BUILD)/$(1)/6_route.odb $(8) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/shift_eco.tcl)
$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_eco.sha256
	$$($(BUILD)/$(1)/env) FLOW_SDC="$(8)" FLOW_INPUT=6_route $$(call layout,flow/shift_eco.tcl,$$(@D)/6_eco.log)

$(BUILD)/$(1)/7_final.sha256: $(BUILD)/$(1)/$(10).odb FORCE
	$$(call digest,$(BUILD)/$(1)/$(10).odb $(4) $(FLOW_COMMON) flow/$(2).tcl flow/$(11).tcl flow/final.tcl)
$(BUILD)/$(1)/7_final.odb: $(BUILD)/$(1)/7_final.sha256
	$$($(BUILD)/$(1)/env) FLOW_INPUT=$(10) $$(call layout,flow/final.tcl,$$(@D)/7_final.log)
endef

LP_GROUP_RTL = $(addprefix $(LP_TREE)/,$(GROUP_RTL))
LP_TOP_RTL = $(addprefix $(LP_TREE)/,$(TOP_RTL))
LP_GROUP_NETLIST := $(LP)/synth/trk_group/trk_group.v
LP_TOP_NETLIST := $(LP)/synth/madoc_trk/madoc_trk.v
LP_GROUP := $(LP)/group
LP_TOP := $(LP)/top
LP_GROUP_LEF := $(LP_GROUP)/abstract/trk_group.lef
LP_GROUP_TIMING := $(foreach corner,$(VIEW_CORNERS),$(LP_GROUP)/abstract/trk_group_$(corner).lib)
LP_GROUP_GDS := $(LP_GROUP)/final/trk_group.gds
LP_GROUP_PARASITICS := $(LP_GROUP)/abstract/trk_group.nominal.spef
LP_TOP_LEF := $(LP_TOP)/abstract/madoc_trk.lef
LP_TOP_TIMING := $(subst $(BUILD)/top/,$(LP_TOP)/,$(TOP_TIMING))
LP_TOP_PARASITICS := $(LP_TOP)/abstract/madoc_trk.nominal.spef

# synthesis
$(LP)/synth/trk_group/inputs.sha256: $(LP_TREE)/done FORCE
	$(call digest,$(LP_GROUP_RTL) $(GROUP_SDC) tools/synth.tcl)
$(LP_GROUP_NETLIST): $(LP)/synth/trk_group/inputs.sha256
	$(call synthesize,trk_group,$(@D),$(LP_GROUP_RTL),$(GROUP_SDC),,)
$(LP)/synth/madoc_trk/inputs.sha256: $(LP_TREE)/done $(LP_GROUP)/abstract/trk_group_slow.lib FORCE
	$(call digest,$(LP_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LP_GROUP)/abstract/trk_group_slow.lib)
$(LP_TOP_NETLIST): $(LP)/synth/madoc_trk/inputs.sha256
	$(call synthesize,madoc_trk,$(@D),$(LP_TOP_RTL),$(TOP_SDC),trk_group,$(LP_GROUP)/abstract/trk_group_slow.lib)
synth-lp-group: $(LP_GROUP_NETLIST)
synth-lp-top: $(LP_TOP_NETLIST)

# the partition
$(eval $(call layout_level_lp,lp/group_route,trk_group,$(LP_GROUP_NETLIST),$(GROUP_SDC),,,,,5_cts,6_route,trk_group_lp,$(BUILD)/group))
lp_group_env = $($(BUILD)/lp/group_route/env) FLOW_RESULTS=$(LP_GROUP)

# Release 1.4's clusters stand where the logic is. Sites are chosen greedily until every placed
# cell lies within 170 um of one, preferring sites whose rows hold room for a cluster; a lattice
# covers empty rows too, and at a radius of 150 um it took 110 clusters at the top and 44 in the
# partition (runs T10 and G9), against 86 and 38 (runs T12 and G11).
LP_SPARE_RADIUS := 170
LP_SPARE_COVER := --cover --share 0.7
# At the top, rows beside the SRAMs are full of logic, and a cluster at a site short of fill spread
# up to 66 um from it, which left a cell 203.8 um from a complete cluster. There such a site counts
# only the cells within 100 um.
LP_TOP_SPARE_SPREAD := --spread 70
lp_spare_grid = python3 scripts/spare_grid.py $(LP_SPARE_COVER) --radius $(LP_SPARE_RADIUS) $(SPARE_ROOM) --lef $(KIT_LEFS) $(3) --def $(1) --tcl $(2) $(4) \
    > $(2:.tcl=.txt) || { cat $(2:.tcl=.txt); exit 1; }

$(LP_GROUP)/clusters.sha256: $(LP)/group_route/7_final.odb FORCE
	$(call digest_settings,$(LP)/group_route/final/trk_group.def scripts/spare_grid.py,$(LP_SPARE_COVER) $(LP_SPARE_RADIUS) $(SPARE_ROOM) $(SPARE_GROUP_SITES))
$(LP_GROUP)/clusters.tcl: $(LP_GROUP)/clusters.sha256
	$(call lp_spare_grid,$(LP)/group_route/final/trk_group.def,$@,,$(SPARE_GROUP_SITES))
$(LP_GROUP)/7_final.sha256: $(LP_GROUP)/clusters.tcl FORCE
	$(call digest,$(LP)/group_route/7_final.odb $(LP_GROUP)/clusters.tcl $(GROUP_SDC) $(FLOW_COMMON) flow/trk_group.tcl flow/trk_group_lp.tcl flow/spares.tcl)
$(LP_GROUP)/7_final.odb: $(LP_GROUP)/7_final.sha256
	cp $(LP)/group_route/7_final.odb $(LP_GROUP)/0_release.odb
	$(lp_group_env) FLOW_INPUT=0_release SPARE_CLUSTERS=$(LP_GROUP)/clusters.tcl $(call layout,flow/spares.tcl,$(LP_GROUP)/spares.log)
$(eval $(call merge_gds,$(LP_GROUP),trk_group,,))

$(LP_GROUP_PARASITICS).sha256: $(LP_GROUP)/7_final.odb FORCE
	$(call digest,$(LP_GROUP)/final/trk_group.def flow/extract.tcl)
$(LP_GROUP_PARASITICS): $(LP_GROUP_PARASITICS).sha256
	$(call extract,lp/group,trk_group,,$@)
$(LP_GROUP)/abstract/views.sha256: $(LP_GROUP_PARASITICS) FORCE
	$(call digest,$(LP_GROUP)/final/trk_group.def $(LP_GROUP_PARASITICS) $(GROUP_SDC) $(FLOW_COMMON) flow/trk_group.tcl flow/trk_group_lp.tcl flow/abstract.tcl flow/parasitics.tcl flow/antenna.tcl)
$(LP_GROUP_LEF) $(LP_GROUP_TIMING) &: $(LP_GROUP)/abstract/views.sha256
	for corner in slow typ fast; do \
	    $(lp_group_env) FLOW_INPUT=7_final FLOW_PARASITICS=$(LP_GROUP_PARASITICS) FLOW_CORNER=$$corner \
	        $(call layout,flow/abstract.tcl,$(LP_GROUP)/abstract_$$corner.log) || exit 1; \
	done
final-lp-group: $(LP_GROUP_GDS)
views-lp-group: $(LP_GROUP_LEF) $(LP_GROUP_TIMING)

# the top
$(eval $(call layout_level_lp,lp/top_route,madoc_trk,$(LP_TOP_NETLIST),$(TOP_SDC),$(LP_GROUP_LEF),$(LP_GROUP)/abstract/trk_group_slow.lib,$(LP_GROUP_GDS),constraints/madoc_trk.scan_shift.sdc,5_shift,6_eco,madoc_trk_lp,$(ECO3)/top))
lp_top_env = $($(BUILD)/lp/top_route/env) FLOW_RESULTS=$(LP_TOP)

$(LP_TOP)/clusters.sha256: $(LP)/top_route/7_final.odb FORCE
	$(call digest_settings,$(LP)/top_route/final/madoc_trk.def $(LP_GROUP_LEF) scripts/spare_grid.py,$(LP_SPARE_COVER) $(LP_SPARE_RADIUS) $(SPARE_ROOM) $(SPARE_TOP_SITES) $(LP_TOP_SPARE_SPREAD))
$(LP_TOP)/clusters.tcl: $(LP_TOP)/clusters.sha256
	$(call lp_spare_grid,$(LP)/top_route/final/madoc_trk.def,$@,$(LP_GROUP_LEF),$(SPARE_TOP_SITES) $(LP_TOP_SPARE_SPREAD))
$(LP_TOP)/7_final.sha256: $(LP_TOP)/clusters.tcl FORCE
	$(call digest,$(LP)/top_route/7_final.odb $(LP_TOP)/clusters.tcl $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/madoc_trk_lp.tcl \
	    flow/spares.tcl $(LP_GROUP_LEF) $(LP_GROUP_TIMING))
$(LP_TOP)/7_final.odb: $(LP_TOP)/7_final.sha256
	cp $(LP)/top_route/7_final.odb $(LP_TOP)/0_release.odb
	$(lp_top_env) FLOW_INPUT=0_release SPARE_CLUSTERS=$(LP_TOP)/clusters.tcl $(call layout,flow/spares.tcl,$(LP_TOP)/spares.log)
$(eval $(call merge_gds,$(LP_TOP),madoc_trk,$(LP_GROUP_LEF),$(LP_GROUP_GDS)))

$(LP_TOP_PARASITICS).sha256: $(LP_TOP)/7_final.odb $(LP_GROUP_LEF) FORCE
	$(call digest,$(LP_TOP)/final/madoc_trk.def $(LP_GROUP_LEF) flow/extract.tcl)
$(LP_TOP_PARASITICS): $(LP_TOP_PARASITICS).sha256
	$(call extract,lp/top,madoc_trk,$(LP_GROUP_LEF),$@)
$(LP_TOP)/abstract/views.sha256: $(LP_TOP_PARASITICS) $(LP_GROUP_PARASITICS) FORCE
	$(call digest,$(LP_TOP)/final/madoc_trk.v $(LP_TOP_PARASITICS) $(LP_GROUP)/final/trk_group.v $(LP_GROUP_PARASITICS) \
	    $(wildcard constraints/madoc_trk.*.sdc) flow/block_view.tcl flow/parasitics.tcl)
$(LP_TOP_TIMING) &: $(LP_TOP)/abstract/views.sha256
	$(call top_views,$(LP_TOP),$(LP_TOP_PARASITICS),$(LP_GROUP)/final/trk_group.v,$(LP_GROUP_PARASITICS))
$(LP_TOP)/abstract/lef.sha256: $(LP_TOP)/7_final.odb $(LP_GROUP_LEF) FORCE
	$(call digest,$(LP_TOP)/final/madoc_trk.def $(LP_GROUP_LEF) $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/madoc_trk_lp.tcl flow/block_lef.tcl flow/antenna.tcl)
$(LP_TOP_LEF): $(LP_TOP)/abstract/lef.sha256
	$(lp_top_env) FLOW_INPUT=7_final $(call layout,flow/block_lef.tcl,$(LP_TOP)/block_lef.log)
final-lp-top: $(LP_TOP)/final/madoc_trk.gds
views-lp-top: $(LP_TOP_LEF) $(LP_TOP_TIMING)

# power and placed-cell tables of a level from its sign-off run, for the plan's Power section
# Release 1.3's routed top descends from release 1.0's synthesis and two ECOs, so its cells are
# counted against that synthesis.
POWER_TABLES := $(BUILD)/power_tables
TOP_POWER_RUN ?= $(SIGNOFF_OUT)/madoc_trk_eco3
power-tables:
	python3 scripts/power_tables.py --level trk_group --run $(SIGNOFF_OUT)/trk_group_eco2 \
	    --synth $(GROUP_NETLIST) --routed $(ECO2_GROUP)/final/trk_group.v \
	    --title "trk_group, release 1.2 and 1.3, run G8" --out $(POWER_TABLES)/trk_group_g8.rst
	python3 scripts/power_tables.py --level madoc_trk --run $(TOP_POWER_RUN) \
	    --synth $(TOP_NETLIST) --routed $(ECO3_TOP)/final/madoc_trk.v \
	    --title "madoc_trk, release 1.3, run T9" --out $(POWER_TABLES)/madoc_trk_t9.rst

# every spoiled copy of the group's run must make the script fail
POWER_TABLE_CASES := instances_cut instances_short activity_malformed activity_missing power_unbalanced
power-tables-cases:
	@status=0; \
	for case in $(POWER_TABLE_CASES); do \
	    python3 tests/cases/power_tables/spoil.py $$case $(SIGNOFF_OUT)/trk_group_eco2 $(POWER_TABLES)/cases/$$case || status=1; \
	    if python3 scripts/power_tables.py --level trk_group --run $(POWER_TABLES)/cases/$$case \
	        --synth $(GROUP_NETLIST) --routed $(ECO2_GROUP)/final/trk_group.v \
	        --title $$case --out $(POWER_TABLES)/cases/$$case.rst; then \
	        echo "FAIL $$case: the script passed"; status=1; \
	    else \
	        echo "PASS $$case: the script failed"; \
	    fi; \
	done; \
	exit $$status

# scan descriptions of both 1.4 levels
SCAN_DESCRIPTION_LP_GROUP := $(LP_GROUP)/final/trk_group_scan.csv
SCAN_DESCRIPTION_LP := $(LP_TOP)/final/madoc_trk_scan.csv
$(SCAN_DESCRIPTION_LP_GROUP): $(LP_GROUP)/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(LP_GROUP)/final/trk_group.v --cells $(@:.csv=_cells.csv) \
	    --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of trk_group, release 1.4"
$(SCAN_DESCRIPTION_LP): $(LP_TOP)/7_final.odb $(LP_GROUP)/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(LP_TOP)/final/madoc_trk.v --partition $(LP_GROUP)/final/trk_group.v \
	    --cells $(@:.csv=_cells.csv) --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of madoc_trk, release 1.4"
scan-description-lp: $(SCAN_DESCRIPTION_LP_GROUP) $(SCAN_DESCRIPTION_LP)

# spares of both 1.4 levels, placed as release 1.2's plan places them
check-spares-lp:
	@status=0; \
	python3 scripts/check_spares.py --level trk_group --def $(LP_GROUP)/final/trk_group.def --lef $(KIT_LEFS) \
	    --max-distance $(SPARE_DISTANCE) --max-utilization 52 --list $(LP_GROUP)/final/trk_group_spares.csv || status=1; \
	python3 scripts/check_spares.py --level madoc_trk --def $(LP_TOP)/final/madoc_trk.def --lef $(KIT_LEFS) $(LP_GROUP_LEF) \
	    --max-distance $(SPARE_DISTANCE) --list $(LP_TOP)/final/madoc_trk_spares.csv || status=1; \
	exit $$status

# longest link of every scan chain of both 1.4 levels, against the bound of its strip and bands
chain-links-lp: $(SCAN_DESCRIPTION_LP_GROUP) $(SCAN_DESCRIPTION_LP)
	@status=0; \
	python3 scripts/chain_links.py --level trk_group --cells $(LP_GROUP)/final/trk_group_scan_cells.csv \
	    --def $(LP_GROUP)/final/trk_group.def --band 30.24 || status=1; \
	python3 scripts/chain_links.py --level madoc_trk --cells $(LP_TOP)/final/madoc_trk_scan_cells.csv \
	    --def $(LP_TOP)/final/madoc_trk.def --band 30.24 || status=1; \
	exit $$status

# power and placed-cell tables of both lp levels, as for release 1.3
power-tables-lp:
	python3 scripts/power_tables.py --level trk_group --run $(SIGNOFF_OUT)/trk_group_lp \
	    --synth $(LP_GROUP_NETLIST) --routed $(LP_GROUP)/final/trk_group.v \
	    --title "trk_group, release 1.7, run G18" --out $(POWER_TABLES)/trk_group_g18.rst
	python3 scripts/power_tables.py --level madoc_trk --run $(SIGNOFF_OUT)/madoc_trk_lp \
	    --synth $(LP_TOP_NETLIST) --routed $(LP_TOP)/final/madoc_trk.v \
	    --title "madoc_trk, release 1.7, run T17" --out $(POWER_TABLES)/madoc_trk_t17.rst

# the project's own checks on both 1.4 levels, against their own sign-off runs
lp_checks = GROUP_SIGNOFF_RUN=$(SIGNOFF_OUT)/trk_group_lp TOP_SIGNOFF_RUN=$(SIGNOFF_OUT)/madoc_trk_lp \
    TOP_DATABASE=$(LP_TOP)/7_final.odb TOP_RESULTS=$(LP_TOP) GROUP_RESULTS=$(LP_GROUP) TARGETS_OUT=$(BUILD)/targets_lp \
    VIEWS_OUT=$(BUILD)/views_lp GROUP_VIEWS=$(LP_GROUP)/abstract BLOCK_VIEWS=$(LP_TOP)/abstract
targets-lp: views-lp-top
	$(MAKE) --no-print-directory targets $(lp_checks)
# masks that change from release 1.3 to 1.4, by a layer-by-layer XOR of the two top GDS files; both
# levels are laid out anew, so each layer stops at its first 50 um tile that differs, and only a layer
# without a difference is compared in full
LP_MASKS := $(LP_TOP)/final/madoc_trk_masks.csv
$(LP_MASKS): $(LP_TOP)/final/madoc_trk.gds $(ECO3)/top/final/madoc_trk.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py $(ECO3_TOP)/final/madoc_trk.gds $(LP_TOP)/final/madoc_trk.gds --top madoc_trk \
	    --layer-properties $(PLATFORM)/sg13g2.lyp --threads 4 --first-difference 50 --csv $@ --rst $(@:.csv=.rst) \
	    --title "Masks that change from release 1.3 to the lp release" > $(@:.csv=.log) 2>&1 || { cat $(@:.csv=.log); exit 1; }
	grep -E '^masks that change|^PASS|^FAIL' $(@:.csv=.log)
masks-lp: $(LP_MASKS)

checks-lp: lp-tree views-lp-top scan-description-lp
	@status=0; \
	$(MAKE) --no-print-directory targets $(lp_checks) || status=1; \
	$(MAKE) --no-print-directory reset-sim-lp || status=1; \
	$(MAKE) --no-print-directory scan-state-sim-lp || status=1; \
	$(MAKE) --no-print-directory scan-sim-lp || status=1; \
	$(MAKE) --no-print-directory check-spares-lp || status=1; \
	$(MAKE) --no-print-directory chain-links-lp || status=1; \
	$(MAKE) --no-print-directory power-tables-lp || status=1; \
	exit $$status

ECO3_GROUP_TIMING := $(ECO2_GROUP)/abstract/trk_group_slow.lib
$(ECO3)/synth/inputs.sha256: $(ECO3_TREE)/done $(ECO3_GROUP_TIMING) FORCE
	$(call digest,$(ECO3_RTL) $(TOP_SDC) tools/synth.tcl $(ECO3_GROUP_TIMING))
$(ECO3_NETLIST): $(ECO3)/synth/inputs.sha256
	$(call synthesize,madoc_trk,$(@D),$(ECO3_RTL),$(TOP_SDC),trk_group,$(ECO3_GROUP_TIMING))
synth-eco3: $(ECO3_NETLIST)

# the change as a patch on release 1.2's netlist, mapped onto the spare clusters' kinds alone, and
# each of its gates given the free spare nearest its fan-in and fan-out on release 1.2's top
ECO3_TOP := $(ECO3)/top
ECO3_PATCH := eco/release_1_3/patch.v
ECO3_BINDING := eco/release_1_3/binding.json
SPARE_KINDS := sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_8

$(ECO3_TOP)/patch.sha256: FORCE
	$(call digest_settings,$(ECO3_PATCH) tools/patch_synth.tcl,$(SPARE_KINDS))
$(ECO3_TOP)/patch.v: $(ECO3_TOP)/patch.sha256
	$(call map_patch,late_flags_patch,$(ECO3_PATCH),$(SPARE_KINDS),$@)
$(ECO3_TOP)/connections.sha256: $(ECO3_TOP)/patch.v $(ECO2_TOP)/7_final.odb FORCE
	$(call digest,$(ECO3_TOP)/patch.v $(ECO3_BINDING) $(ECO2_TOP)/final/madoc_trk.def scripts/metal_patch.py)
$(ECO3_TOP)/connections.tcl: $(ECO3_TOP)/connections.sha256
	python3 scripts/metal_patch.py --patch $(ECO3_TOP)/patch.v --binding $(ECO3_BINDING) \
	    --def $(ECO2_TOP)/final/madoc_trk.def --lef $(KIT_LEFS) $(ECO2_GROUP_LEF) \
	    --tcl $@ --report $(@D)/spares_used.tsv > $(@D)/connections.log || { cat $(@D)/connections.log; exit 1; }
	cat $(@D)/connections.log
eco3-connections: $(ECO3_TOP)/connections.tcl

# the metal stage on T8's routed top: connections, the changed nets routed in a scratch design with
# every other net held, their routes spliced back, then checks and timing
METAL_LAYERS := Metal2-Metal4
eco3_env = $($(BUILD)/top/env) FLOW_BLOCK_LEF=$(ECO2_GROUP_LEF) FLOW_BLOCK_LIB=$(ECO2_GROUP)/abstract/trk_group_slow.lib \
    FLOW_RESULTS=$(ECO3_TOP)
$(ECO3_TOP)/7_final.sha256: $(ECO3_TOP)/connections.tcl $(ECO2_TOP)/7_final.odb $(ECO2_GROUP_LEF) FORCE
	$(call digest_settings,$(ECO2_TOP)/7_final.odb $(ECO3_TOP)/connections.tcl $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl \
	    flow/metal_eco.tcl flow/metal_views.tcl flow/metal_route.tcl flow/metal_def.tcl flow/metal_final.tcl \
	    scripts/metal_routes.py tools/metal_checks.tcl $(ECO2_GROUP_LEF) $(ECO2_GROUP_TIMING),$(METAL_LAYERS))
$(ECO3_TOP)/7_final.odb: $(ECO3_TOP)/7_final.sha256
	cp $(ECO2_TOP)/7_final.odb $(ECO3_TOP)/0_release.odb
	$(eco3_env) FLOW_INPUT=0_release METAL_CONNECTIONS=$(ECO3_TOP)/connections.tcl \
	    $(call layout,flow/metal_eco.tcl,$(ECO3_TOP)/metal_eco.log)
	$(eco3_env) METAL_LAYERS=$(METAL_LAYERS) $(call layout,flow/metal_route.tcl,$(ECO3_TOP)/metal_route.log)
	python3 scripts/metal_routes.py $(ECO3_TOP)/metal_route.def $(ECO3_TOP)/metal_nets.txt $(ECO3_TOP)/8_patched.def \
	    $(ECO3_TOP)/8_routed.def
	$(eco3_env) $(call layout,flow/metal_def.tcl,$(ECO3_TOP)/metal_def.log)
	$(eco3_env) FLOW_INPUT=8_routed METAL_CHECKS=tools/metal_checks.tcl METAL_SPARES=$(ECO3_TOP)/spares_used.tsv \
	    $(call layout,flow/metal_final.tcl,$(ECO3_TOP)/metal_final.log)
	cat $(ECO3_TOP)/metal_figures.txt
metal-top: $(ECO3_TOP)/7_final.odb

ECO3_TOP_PARASITICS := $(ECO3_TOP)/abstract/madoc_trk.nominal.spef
ECO3_TOP_LEF := $(ECO3_TOP)/abstract/madoc_trk.lef
ECO3_TOP_TIMING := $(subst $(BUILD)/top/,$(ECO3_TOP)/,$(TOP_TIMING))
$(eval $(call merge_gds,$(ECO3_TOP),madoc_trk,$(ECO2_GROUP_LEF),$(ECO2_GROUP_GDS)))

$(ECO3_TOP_PARASITICS).sha256: $(ECO3_TOP)/7_final.odb $(ECO2_GROUP_LEF) FORCE
	$(call digest,$(ECO3_TOP)/final/madoc_trk.def $(ECO2_GROUP_LEF) flow/extract.tcl)
$(ECO3_TOP_PARASITICS): $(ECO3_TOP_PARASITICS).sha256
	$(call extract,eco3/top,madoc_trk,$(ECO2_GROUP_LEF),$@)
$(ECO3_TOP)/abstract/views.sha256: $(ECO3_TOP_PARASITICS) $(ECO2_GROUP_PARASITICS) FORCE
	$(call digest,$(ECO3_TOP)/final/madoc_trk.v $(ECO3_TOP_PARASITICS) $(ECO2_GROUP)/final/trk_group.v $(ECO2_GROUP_PARASITICS) \
	    $(wildcard constraints/madoc_trk.*.sdc) flow/block_view.tcl flow/parasitics.tcl)
$(ECO3_TOP_TIMING) &: $(ECO3_TOP)/abstract/views.sha256
	$(call top_views,$(ECO3_TOP),$(ECO3_TOP_PARASITICS),$(ECO2_GROUP)/final/trk_group.v,$(ECO2_GROUP_PARASITICS))
$(ECO3_TOP)/abstract/lef.sha256: $(ECO3_TOP)/7_final.odb $(ECO2_GROUP_LEF) FORCE
	$(call digest,$(ECO3_TOP)/final/madoc_trk.def $(ECO2_GROUP_LEF) $(TOP_SDC) $(FLOW_COMMON) flow/madoc_trk.tcl flow/block_lef.tcl flow/antenna.tcl)
$(ECO3_TOP_LEF): $(ECO3_TOP)/abstract/lef.sha256
	$(eco3_env) FLOW_INPUT=7_final $(call layout,flow/block_lef.tcl,$(ECO3_TOP)/block_lef.log)
final-top-eco3: $(ECO3_TOP)/final/madoc_trk.gds
views-top-eco3: $(ECO3_TOP_LEF) $(ECO3_TOP_TIMING)

# scan description of the 1.3 top; the change uses no spare flip-flop, so the chains are 1.2's
SCAN_DESCRIPTION_ECO3 := $(ECO3_TOP)/final/madoc_trk_scan.csv
$(SCAN_DESCRIPTION_ECO3): $(ECO3_TOP)/7_final.odb $(ECO2_GROUP)/7_final.odb $(scan_tracing)
	python3 scripts/scan_description.py $(ECO3_TOP)/final/madoc_trk.v --partition $(ECO2_GROUP)/final/trk_group.v \
	    --cells $(@:.csv=_cells.csv) --csv $@ --rst $(@:.csv=.rst) --title "Scan chains of madoc_trk, release 1.3"
scan-description-eco3: $(SCAN_DESCRIPTION_ECO3)

# masks that change from release 1.2 to 1.3, by a layer-by-layer XOR of the two top GDS files
ECO3_MASKS := $(ECO3_TOP)/final/madoc_trk_masks.csv
# Only the layers that the stage may change may differ, those that the sign-off's frozen layers leave out.
ECO3_MASK_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
$(ECO3_MASKS): $(ECO3_TOP)/final/madoc_trk.gds $(ECO2_TOP)/final/madoc_trk.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py $(ECO2_TOP)/final/madoc_trk.gds $(ECO3_TOP)/final/madoc_trk.gds --top madoc_trk \
	    --layer-properties $(PLATFORM)/sg13g2.lyp --threads 4 --csv $@ --rst $(@:.csv=.rst) \
	    --expect-only $(ECO3_MASK_LAYERS) > $(@:.csv=.log) 2>&1 || { cat $(@:.csv=.log); exit 1; }
	grep -E '^masks that change|^PASS|^FAIL' $(@:.csv=.log)
masks-eco3: $(ECO3_MASKS)

# spares of the 1.3 top: used and left, and the farthest placed cell from a complete cluster, with
# no distance target, since spares are there to be used
SPARES_ECO3_DEF ?= $(ECO3_TOP)/final/madoc_trk.def
check-spares-eco3:
	python3 scripts/check_spares.py --level madoc_trk --def $(SPARES_ECO3_DEF) --lef $(KIT_LEFS) $(ECO2_GROUP_LEF) \
	    --used-allowed --list $(ECO3_TOP)/final/madoc_trk_spares.csv

# the project's own checks on the 1.3 top, against its own sign-off run and the 1.2 partition's
eco3_checks = GROUP_SIGNOFF_RUN=$(SIGNOFF_OUT)/trk_group_eco2 TOP_SIGNOFF_RUN=$(SIGNOFF_OUT)/madoc_trk_eco3 \
    TOP_DATABASE=$(ECO3_TOP)/7_final.odb TOP_RESULTS=$(ECO3_TOP) GROUP_RESULTS=$(ECO2_GROUP) TARGETS_OUT=$(BUILD)/targets_eco3 \
    VIEWS_OUT=$(BUILD)/views_eco3 GROUP_VIEWS=$(ECO2_GROUP)/abstract BLOCK_VIEWS=$(ECO3_TOP)/abstract
targets-eco3: views-top-eco3
	$(MAKE) --no-print-directory targets $(eco3_checks)
checks-eco3: eco3-tree views-top-eco3 scan-description-eco3 masks-eco3
	@status=0; \
	$(MAKE) --no-print-directory targets $(eco3_checks) || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_CASE=$(ECO3_TREE)/rtl || status=1; \
	$(MAKE) --no-print-directory scan-sim-eco3 || status=1; \
	$(MAKE) --no-print-directory check-spares-eco3 || status=1; \
	$(MAKE) --no-print-directory mutants-eco3 || status=1; \
	exit $$status

# hand-off views of both routed levels of release 1.0, and of release 1.1's top in madoc_trk_eco1
# beside them (its partition is release 1.0's)
# Every view is checked before anything is copied, and a missing one fails the target.
# Parasitics are extracted once with the kit's nominal rules and scaled to each corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_MODES := $(VIEW_MODES)
handoff_views = $(addprefix $(BUILD)/$(1)/final/$(2),.gds .def .v .pg.v _scan.csv) \
    $(BUILD)/$(1)/abstract/$(2).lef $(3)

# The constraints source the sign-off helper for each budget's reference register, so each level
# hands off a file a mode and corner with the budgets counted from that register's clock arrival
# as its own sign-off run resolved it: $(call handoff_sdc,LEVEL,SIGNOFF_RUN,SDC_FILES,OUT)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
handoff_sdc = tclsh scripts/handoff_sdc.tcl -level $(1) -signoff $(2) -out $(4) -corners "$(HANDOFF_CORNERS)" $(3)
handoff_sdc_level = $(call handoff_sdc,$(1),$(HANDOFF_SIGNOFF)/$(2),$(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc),$(HANDOFF)/$(2))

# $(call handoff_level,FOLDER,LEVEL,BLOCK_LEF,TIMING_VIEWS,NAME), NAME being the sign-off configuration
define handoff_level
	mkdir -p $(HANDOFF)/$(5)
	cp $(call handoff_views,$(1),$(2),$(4)) $(HANDOFF)/$(5)/
	HANDOFF_LEF="$(KIT_LEFS) $(3)" HANDOFF_DEF=$(BUILD)/$(1)/final/$(2).def HANDOFF_OUT=$(HANDOFF)/$(5) \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF)/$(5)/spef.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$(5)/spef.log; exit 1; }
	python3 scripts/spef_corners.py $(HANDOFF)/$(5)/$(2)_typ.spef
	$(call handoff_sdc_level,$(2),$(5))
endef

# configuration, module and partition of each handed-off level
HANDOFF_LEVELS := trk_group:trk_group madoc_trk:madoc_trk:trk_group madoc_trk_eco1:madoc_trk:trk_group \
    trk_group_eco2:trk_group madoc_trk_eco2:madoc_trk:trk_group_eco2 madoc_trk_eco3:madoc_trk:trk_group_eco2 \
    trk_group_lp:trk_group madoc_trk_lp:madoc_trk:trk_group_lp
handoff_name = name=$${pair%%:*}; rest=$${pair\#*:}; level=$${rest%%:*}; partition=; \
    case $$rest in *:*) partition=$${rest\#*:};; esac

handoff: final-group $(GROUP_LEF) $(GROUP_TIMING) final-top $(TOP_LEF) $(TOP_TIMING) scan-description \
         final-eco $(ECO_LEF) $(ECO_TIMING) scan-description-eco \
         final-group-eco2 $(ECO2_GROUP_LEF) $(ECO2_GROUP_TIMING) final-top-eco2 $(ECO2_TOP_LEF) $(ECO2_TOP_TIMING) scan-description-eco2 \
         final-top-eco3 $(ECO3_TOP_LEF) $(ECO3_TOP_TIMING) scan-description-eco3 masks-eco3 \
         final-lp-group $(LP_GROUP_LEF) $(LP_GROUP_TIMING) final-lp-top $(LP_TOP_LEF) $(LP_TOP_TIMING) scan-description-lp masks-lp
	@missing=0; \
	for view in $(call handoff_views,group,trk_group,$(GROUP_VIEWS_LIB)) $(call handoff_views,top,madoc_trk,$(TOP_TIMING)) \
	        $(call handoff_views,eco/top,madoc_trk,$(ECO_TIMING)) \
	        $(call handoff_views,eco2/group,trk_group,$(ECO2_GROUP_TIMING)) $(call handoff_views,eco2/top,madoc_trk,$(ECO2_TOP_TIMING)) \
	        $(call handoff_views,eco3/top,madoc_trk,$(ECO3_TOP_TIMING)) \
	        $(call handoff_views,lp/group,trk_group,$(LP_GROUP_TIMING)) $(call handoff_views,lp/top,madoc_trk,$(LP_TOP_TIMING)); do \
	    [ -s $$view ] || { echo "missing: $$view"; missing=1; }; \
	done; \
	exit $$missing
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory check-spares-eco3
	rm -rf $(HANDOFF)
	$(call handoff_level,group,trk_group,,$(GROUP_VIEWS_LIB),trk_group)
	$(call handoff_level,top,madoc_trk,$(GROUP_LEF),$(TOP_TIMING),madoc_trk)
	$(call handoff_level,eco/top,madoc_trk,$(GROUP_LEF),$(ECO_TIMING),madoc_trk_eco1)
	$(call handoff_level,eco2/group,trk_group,,$(ECO2_GROUP_TIMING),trk_group_eco2)
	$(call handoff_level,eco2/top,madoc_trk,$(ECO2_GROUP_LEF),$(ECO2_TOP_TIMING),madoc_trk_eco2)
	cp $(ECO2_GROUP)/final/trk_group_spares.csv $(ECO2_GROUP)/final/trk_group_scan_cells.csv $(HANDOFF)/trk_group_eco2/
	cp $(ECO2_TOP)/final/madoc_trk_spares.csv $(ECO2_TOP)/final/madoc_trk_scan_cells.csv $(HANDOFF)/madoc_trk_eco2/
	$(call handoff_level,eco3/top,madoc_trk,$(ECO2_GROUP_LEF),$(ECO3_TOP_TIMING),madoc_trk_eco3)
	cp $(ECO3_TOP)/final/madoc_trk_spares.csv $(ECO3_TOP)/final/madoc_trk_scan_cells.csv $(HANDOFF)/madoc_trk_eco3/
	cp $(ECO3_MASKS) $(ECO3_MASKS:.csv=.rst) $(HANDOFF)/madoc_trk_eco3/
	$(call handoff_level,lp/group,trk_group,,$(LP_GROUP_TIMING),trk_group_lp)
	cp $(LP_GROUP)/final/trk_group_spares.csv $(LP_GROUP)/final/trk_group_scan_cells.csv $(HANDOFF)/trk_group_lp/
	$(call handoff_level,lp/top,madoc_trk,$(LP_GROUP_LEF),$(LP_TOP_TIMING),madoc_trk_lp)
	cp $(LP_TOP)/final/madoc_trk_spares.csv $(LP_TOP)/final/madoc_trk_scan_cells.csv $(HANDOFF)/madoc_trk_lp/
	cp $(LP_MASKS) $(LP_MASKS:.csv=.rst) $(HANDOFF)/madoc_trk_lp/
	$(SUBMAKE) --no-print-directory clock-table $(lp_checks)
	cp $(BUILD)/targets_lp/clocks.rst $(BUILD)/targets_lp/clocks_slow.tsv $(BUILD)/targets_lp/clocks_fast.tsv $(HANDOFF)/madoc_trk_lp/
	$(SUBMAKE) --no-print-directory check-levels-group check-levels-top $(lp_checks)
	$(call show_table,$(BUILD)/targets_lp/levels_group.log) > $(HANDOFF)/trk_group_lp/levels.txt
	$(call show_table,$(BUILD)/targets_lp/levels_top.log) > $(HANDOFF)/madoc_trk_lp/levels.txt
	@for pair in $(HANDOFF_LEVELS); do \
	    $(handoff_name); \
	    for corner in $(HANDOFF_CORNERS); do \
	        [ -s $(HANDOFF)/$$name/$${level}_$$corner.spef ] || { echo "missing: $$name/$${level}_$$corner.spef"; exit 1; }; \
	    done; \
	done
	$(MAKE) --no-print-directory check-pins
	$(MAKE) --no-print-directory check-handoff-sdc
	@ls $(addprefix $(HANDOFF)/,$(foreach pair,$(HANDOFF_LEVELS),$(firstword $(subst :, ,$(pair)))))

.PHONY: handoff-sdc check-handoff-sdc
handoff-sdc:
	$(call handoff_sdc_level,trk_group,trk_group)
	$(call handoff_sdc_level,madoc_trk,madoc_trk)
	$(call handoff_sdc_level,madoc_trk,madoc_trk_eco1)
	$(call handoff_sdc_level,trk_group,trk_group_eco2)
	$(call handoff_sdc_level,madoc_trk,madoc_trk_eco2)
	$(call handoff_sdc_level,madoc_trk,madoc_trk_eco3)
	$(call handoff_sdc_level,trk_group,trk_group_lp)
	$(call handoff_sdc_level,madoc_trk,madoc_trk_lp)

# every hand-off SDC read alone in a clean timing session with its level's hand-off netlist and
# parasitics of the same corner, the top with the partition's view; an error, a warning or a query
# that finds nothing fails it
# HANDOFF_SDC_CASE is a folder of SDC files that replace those of the same name
HANDOFF_SDC_CASE ?=
HANDOFF_SDC_LOGS ?= $(BUILD)/check_handoff_sdc
check-handoff-sdc:
	@rm -rf $(HANDOFF_SDC_LOGS) && mkdir -p $(HANDOFF_SDC_LOGS)
	@status=0; \
	for pair in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(handoff_name); folder=$$name; \
	    name=$$level.$$mode.$$corner; sdc=$(HANDOFF)/$$folder/$$name.sdc; log=$(HANDOFF_SDC_LOGS)/$$folder.$$mode.$$corner.log; \
	    if [ -n "$(HANDOFF_SDC_CASE)" ] && [ -f $(HANDOFF_SDC_CASE)/$$name.sdc ]; then sdc=$(HANDOFF_SDC_CASE)/$$name.sdc; fi; \
	    blocks=; [ -n "$$partition" ] && blocks=$(HANDOFF)/$$partition/trk_group_$$corner.lib; \
	    CHECK_CORNER=$$corner CHECK_TOP=$$level CHECK_NETLIST=$(HANDOFF)/$$folder/$$level.v \
	        CHECK_SPEF=$(HANDOFF)/$$folder/$${level}_$$corner.spef CHECK_SDC=$$sdc CHECK_BLOCK_LIBS="$$blocks" \
	        sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $$log 2>&1; \
	    result=$$?; \
	    if [ $$result -eq 0 ] && grep -q "^read $$sdc: clocks" $$log && ! grep -qiE '^(warning|error)|\[(warning|error)' $$log; then \
	        echo "PASS $$folder $$name: $$(sed -n 's/^read .*: clocks/clocks/p' $$log)"; \
	    else \
	        echo "FAIL $$folder $$name ($$sdc, exit $$result), log $$log"; grep -iE 'warning|error|unmatched' $$log | head -5; status=1; \
	    fi; \
	done; done; done; \
	exit $$status

# pins of the hand-off views: the same names, layers and shapes in the LEF, DEF and GDS of each level,
# and each later release's LEF the same as release 1.0's in every pin: $(call check_pins,FOLDER,LEVEL,OPTIONS)
PYTHON_EXE ?= python3
check_pins = $(PYTHON_EXE) scripts/check_pins.py --top $(2) --lef $(PINS_VIEWS)/$(1)/$(2).lef \
    --def $(PINS_VIEWS)/$(1)/$(2).def --gds $(PINS_VIEWS)/$(1)/$(2).gds \
    --tech-lef $(call kit_file,lef,sg13g2_tech.lef) --layer-map $(PLATFORM)/sg13g2.map $(3)
PINS_VIEWS ?= $(HANDOFF)
PINS_RELEASED ?= $(PINS_VIEWS)/madoc_trk/madoc_trk.lef
check-pins:
	@status=0; \
	$(call check_pins,trk_group,trk_group) || status=1; \
	$(call check_pins,madoc_trk,madoc_trk) || status=1; \
	$(call check_pins,madoc_trk_eco1,madoc_trk,--released $(PINS_RELEASED)) || status=1; \
	$(call check_pins,trk_group_eco2,trk_group,--released $(PINS_VIEWS)/trk_group/trk_group.lef) || status=1; \
	cmp $(PINS_VIEWS)/trk_group/trk_group.lef $(PINS_VIEWS)/trk_group_eco2/trk_group.lef \
	    && echo "PASS trk_group_eco2's LEF equals trk_group's, obstructions included" || status=1; \
	$(call check_pins,madoc_trk_eco2,madoc_trk,--released $(PINS_RELEASED)) || status=1; \
	$(call check_pins,madoc_trk_eco3,madoc_trk,--released $(PINS_VIEWS)/madoc_trk_eco2/madoc_trk.lef) || status=1; \
	$(call check_pins,trk_group_lp,trk_group,--released $(PINS_VIEWS)/trk_group/trk_group.lef) || status=1; \
	$(call check_pins,madoc_trk_lp,madoc_trk,--released $(PINS_VIEWS)/madoc_trk_eco3/madoc_trk.lef) || status=1; \
	exit $$status

# pictures of the routed levels for the documents, drawn in the GUI without a display
# The GUI does not pass the script's exit status on, so the picture itself is checked.
# $(call picture,VIEW,DEF,BLOCK_LEF,OUT,WIDTH)
define picture
	rm -f $(4)
	QT_QPA_PLATFORM=offscreen PICTURE_VIEW=$(1) PICTURE_DEF=$(2) PICTURE_LEF="$(3)" PICTURE_OUT=$(4) PICTURE_WIDTH=$(5) \
	    openroad -gui -no_init -no_splash scripts/picture.tcl > $(BUILD)/picture.log 2>&1
	@test -s $(4) || { tail -20 $(BUILD)/picture.log; echo "no picture: $(4)"; exit 1; }
endef

pictures: final-group final-top
	$(call picture,routed,$(BUILD)/group/final/trk_group.def,,doc/trk_group_routed.png,600)
	$(call picture,routed,$(BUILD)/top/final/madoc_trk.def,$(GROUP_LEF),doc/madoc_trk_routed.png,1600)
	$(call picture,placement,$(BUILD)/top/final/madoc_trk.def,$(GROUP_LEF),doc/layout.png,1600)

# release 1.1's cells, highlighted in the loop engine's region of the placed top
pictures-eco: export PICTURE_HIGHLIGHT = eco1_* *.running*
pictures-eco: export PICTURE_AREA = 3000 300 3800 750
pictures-eco: final-eco
	$(call picture,placement,$(ECO_TOP)/final/madoc_trk.def,$(GROUP_LEF),doc/madoc_trk_eco1.png,1200)

# release 1.2's spare clusters and stitched registers, highlighted over the placed top's density map
pictures-eco2: export PICTURE_HIGHLIGHT = spare_* *.running*
pictures-eco2: export PICTURE_AREA = 2700 0 4150 1338
pictures-eco2: final-top-eco2
	$(call picture,placement,$(ECO2_TOP)/final/madoc_trk.def,$(ECO2_GROUP_LEF),doc/madoc_trk_eco2.png,1200)

# release 1.3's used spares and changed nets over the routed loop engine region
pictures-eco3: final-top-eco3
	PICTURE_HIGHLIGHT="$$(awk -F'\t' 'NR > 1 && !/^#/ {print $$3}' $(ECO3_TOP)/spares_used.tsv)" \
	    PICTURE_NETS=$(ECO3_TOP)/metal_nets.txt \
	    $(MAKE) --no-print-directory picture-eco3
picture-eco3: export PICTURE_AREA = 3100 150 3800 750
picture-eco3:
	$(call picture,placement,$(ECO3_TOP)/final/madoc_trk.def,$(ECO2_GROUP_LEF),doc/madoc_trk_eco3.png,1200)

# both routed levels of release 1.4
pictures-lp: final-lp-group final-lp-top
	$(call picture,routed,$(LP_GROUP)/final/trk_group.def,,doc/trk_group_lp_routed.png,600)
	$(call picture,routed,$(LP_TOP)/final/madoc_trk.def,$(LP_GROUP_LEF),doc/madoc_trk_lp_routed.png,1600)

# delay and transition of the spare candidates into one lattice pitch at the slow corner
spare-drive:
	mkdir -p $(BUILD)/spare_drive
	SPARE_DRIVE_OUT=$(BUILD)/spare_drive sta -no_init -no_splash -exit scripts/spare_drive.tcl

model:
	python3 model/gen_cases.py

# capacitance of the decap cells from the kit's transistor models, for DECAP_CELLS
decap-capacitance:
	mkdir -p $(BUILD)/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit scripts/decap.sp $(BUILD)/decap/
	cd $(BUILD)/decap && PDK=ihp-sg13g2 ngspice -b decap.sp > decap.log 2>&1 || { tail -20 decap.log; exit 1; }
	@grep -E '^decap_[48] ' $(BUILD)/decap/decap.log

include tools/checks.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/group $(BUILD)/top $(BUILD)/equivalence

FORCE:
