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

.PHONY: all synth-group synth-top floorplan-group floorplan-top place-group place-top \
        groute-group groute-top route-group route-top final-group final-top \
        check-floorplan check-floorplan-top check-clocks check-flat-timing \
        check-levels-group check-levels-top targets early decap-capacitance ci-flow equivalence-group test signoff handoff pictures \
        model clean FORCE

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

$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/7_final.odb flow/gds.py $(7)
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
groute-group: $(BUILD)/group/6_groute.odb
groute-top: $(BUILD)/top/6_groute.odb
route-group: $(BUILD)/group/6_route.odb
route-top: $(BUILD)/top/6_route.odb
final-group: $(GROUP_GDS) $(BUILD)/group/final/trk_group.png
final-top: $(BUILD)/top/final/madoc_trk.gds $(BUILD)/top/final/madoc_trk.png

# the routed partition as the top sees it; each corner's timing view comes from a session of its own
$(GROUP_LEF) $(GROUP_TIMING): $(BUILD)/group/7_final.odb flow/abstract.tcl
	$($(BUILD)/group/env) FLOW_INPUT=7_final FLOW_CORNER=slow $(call layout,flow/abstract.tcl,$(BUILD)/group/abstract_slow.log)
	$($(BUILD)/group/env) FLOW_INPUT=7_final FLOW_CORNER=typ $(call layout,flow/abstract.tcl,$(BUILD)/group/abstract_typ.log)
	$($(BUILD)/group/env) FLOW_INPUT=7_final FLOW_CORNER=fast $(call layout,flow/abstract.tcl,$(BUILD)/group/abstract_fast.log)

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
	$(flat_env) FLAT_CORNER=slow FLAT_MODE=func sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit scripts/check_clocks.tcl

check-flat-timing:
	$(top_estimate)
	$(flat_env) python3 scripts/flat_timing.py --out $(TARGETS_OUT) --threads $(TARGETS_THREADS)

check-levels-group:
	@mkdir -p $(TARGETS_OUT)
	$($(BUILD)/group/env) FLOW_THREADS=$(TARGETS_THREADS) SIGNOFF_RUN=$(GROUP_SIGNOFF_RUN) \
	    $(call layout,scripts/check_levels.tcl,$(TARGETS_OUT)/levels_group.log)
	@$(call show_table,$(TARGETS_OUT)/levels_group.log)

check-levels-top:
	@mkdir -p $(TARGETS_OUT)
	$($(BUILD)/top/env) FLOW_THREADS=$(TARGETS_THREADS) SIGNOFF_RUN=$(TOP_SIGNOFF_RUN) \
	    $(call layout,scripts/check_levels.tcl,$(TARGETS_OUT)/levels_top.log)
	@$(call show_table,$(TARGETS_OUT)/levels_top.log)

# every check runs, and the target fails if any of them failed
targets:
	@status=0; \
	for check in check-clocks check-flat-timing check-levels-group check-levels-top; do \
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

ci-flow: place-group check-floorplan

equivalence-group: $(BUILD)/group/4_place.odb
	$(call equivalence,trk_group,$(BUILD)/equivalence/trk_group,$(BUILD)/group/4_place.v,$(BUILD)/synth/trk_group,$(GROUP_RTL),core_clk)

# what CI runs
test:
	scripts/test.sh

# the whole sign-off from a clean checkout: both levels to GDS, the group's run before the top's,
# which needs it, and the project's own checks; every step runs, and any failure fails the target
SIGNOFF_THREADS := 8
SIGNOFF_OUT := $(BUILD)/signoff
signoff:
	$(MAKE) final-group $(GROUP_LEF) $(GROUP_TIMING) final-top
	@status=0; \
	signoff run $(SIGNOFF)/trk_group.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/trk_group || status=1; \
	signoff run $(SIGNOFF)/madoc_trk.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/madoc_trk || status=1; \
	$(MAKE) --no-print-directory targets GROUP_SIGNOFF_RUN=$(SIGNOFF_OUT)/trk_group \
	    TOP_SIGNOFF_RUN=$(SIGNOFF_OUT)/madoc_trk || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory scan-sim-final || status=1; \
	exit $$status

# hand-off views of both routed levels
HANDOFF := $(BUILD)/handoff
define handoff_level
	mkdir -p $(HANDOFF)/$(2)
	cp $(BUILD)/$(1)/final/$(2).gds $(BUILD)/$(1)/final/$(2).v $(BUILD)/$(1)/final/$(2).pg.v \
	    $(BUILD)/$(1)/final/$(2).def constraints/$(2).func.sdc constraints/$(2).scan_shift.sdc $(HANDOFF)/$(2)/
	$($(BUILD)/$(1)/env) FLOW_INPUT=7_final HANDOFF_OUT=$(HANDOFF)/$(2) \
	    $(call layout,flow/handoff.tcl,$(HANDOFF)/$(2)/spef.log)
endef
handoff: final-group $(GROUP_LEF) $(GROUP_TIMING) final-top
	rm -rf $(HANDOFF)
	$(call handoff_level,group,trk_group)
	cp $(GROUP_LEF) $(wildcard $(BUILD)/group/abstract/trk_group_*.lib) $(HANDOFF)/trk_group/
	$(call handoff_level,top,madoc_trk)

# pictures of the routed levels for the documents
pictures: final-group final-top
	QT_QPA_PLATFORM=offscreen PICTURE_LEF="" PICTURE_DEF=$(BUILD)/group/final/trk_group.def \
	    PICTURE_OUT=doc/trk_group_routed.png PICTURE_WIDTH=600 openroad -no_init -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEF=$(GROUP_LEF) PICTURE_DEF=$(BUILD)/top/final/madoc_trk.def \
	    PICTURE_OUT=doc/layout.png PICTURE_WIDTH=1600 openroad -no_init -exit scripts/picture.tcl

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
