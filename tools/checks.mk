# runs alone with make -f tools/checks.mk, or included by the Makefile
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4

kit_models = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v)
check_sim = poppy sim --seed 1 --threads $(CHECKS_THREADS) $(kit_models)

.PHONY: reset-sim reset-sim-lp scan-state-sim-lp scan-sim scan-sim-group scan-sim-top scan-sim-group-lp scan-sim-top-lp scan-sim-final scan-sim-eco scan-sim-eco2 scan-sim-eco3 scan-sim-lp group-bench-sim top-bench-sim

# reset from x on the RTL of a design description: $(call reset_sim,DESIGN,OUT)
# RESET_CASE is a folder of RTL files that replace those of the same name
RESET_CASE ?=
reset_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
reset_rtl = $(foreach file,$(call reset_files,$(1)),$(or $(if $(RESET_CASE),$(wildcard $(RESET_CASE)/$(notdir $(file)))),$(file)))
define reset_sim
@test -z "$(RESET_CASE)" || test -d "$(RESET_CASE)" || { echo "missing: $(RESET_CASE)"; exit 1; }
SIMULATE="$(check_sim) --top reset_tb" \
    tests/reset/run.sh $(CHECKS_BUILD)/$(if $(RESET_CASE),$(notdir $(RESET_CASE)),$(2)) $(call reset_rtl,$(1))
endef

reset-sim:
	$(call reset_sim,design.json,reset)

# release 1.4's copy, every file that its design description names
LP_TREE ?= build/lp/tree
LP_DESIGN ?= eco/madoc_trk_lp.json

reset-sim-lp:
	@test -f $(LP_TREE)/done || { echo "$(LP_TREE) is not built: make lp-tree"; exit 1; }
	$(call reset_sim,$(LP_DESIGN),reset_lp)

# scan shift through every chain of the placed netlists
# the kit's specify blocks hold only zero delays and are left out
# SCAN_CASE is a folder whose edit.py spoils the trk_group netlist
SCAN_CASE ?=
scan_sim = SIMULATE="$(check_sim) -nospecify --top scan_tb" $(if $(SCAN_CASE),SCAN_EDIT=$(SCAN_CASE)/edit.py)

scan-sim: scan-sim-group scan-sim-top

scan-sim-group:
	$(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/$(if $(SCAN_CASE),$(notdir $(SCAN_CASE)),scan_group) \
	    build/group/4_place.v build/group/4_place.log

scan-sim-top:
	$(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_top \
	    build/top/4_place.v build/top/4_place.log build/group/4_place.v

# the same on release 1.4's placed levels, the top with the routed 1.4 partition that it places
scan-sim-group-lp:
	$(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/$(if $(SCAN_CASE),$(notdir $(SCAN_CASE))_lp,scan_group_lp_placed) \
	    build/lp/group_route/4_place.v build/lp/group_route/4_place.log

scan-sim-top-lp:
	$(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_top_lp_placed \
	    build/lp/top_route/4_place.v build/lp/top_route/4_place.log build/lp/group/final/trk_group.v

# the same on the routed netlists, whose chains carry the hold buffers of scan shift, and whose
# chains must agree with the scan description of the hand-off
SCAN_DESCRIPTION_GROUP ?= build/group/final/trk_group_scan.csv
SCAN_DESCRIPTION_TOP ?= build/top/final/madoc_trk_scan.csv

scan-sim-final:
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_GROUP) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_group_final \
	    build/group/final/trk_group.v build/group/4_place.log
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_TOP) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_top_final \
	    build/top/final/madoc_trk.v build/top/4_place.log build/group/final/trk_group.v

# the same on the routed netlist of release 1.1, whose added registers are on no chain
SCAN_DESCRIPTION_ECO ?= build/eco/top/final/madoc_trk_scan.csv
scan-sim-eco:
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_ECO) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_eco_final \
	    build/eco/top/final/madoc_trk.v build/top/4_place.log build/group/final/trk_group.v

# the same on the routed netlists of release 1.2, whose chains 17 to 19 carry release 1.1's added
# registers; the 1.2 stage's stitching report follows the placement's, so its chain lengths count
SCAN_DESCRIPTION_ECO2 ?= build/eco2/top/final/madoc_trk_scan.csv
SCAN_DESCRIPTION_ECO2_GROUP ?= build/eco2/group/final/trk_group_scan.csv
scan-sim-eco2:
	mkdir -p $(CHECKS_BUILD)
	cat build/top/4_place.log build/eco2/top/spares.log > $(CHECKS_BUILD)/scan_eco2_stitching.log
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_ECO2_GROUP) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_group_eco2 \
	    build/eco2/group/final/trk_group.v build/group/4_place.log
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_ECO2) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_eco2_final \
	    build/eco2/top/final/madoc_trk.v $(CHECKS_BUILD)/scan_eco2_stitching.log build/eco2/group/final/trk_group.v

# the same on the routed netlist of release 1.3, whose metal change uses no spare flip-flop, so its
# chains are release 1.2's
SCAN_DESCRIPTION_ECO3 ?= build/eco3/top/final/madoc_trk_scan.csv
scan-sim-eco3:
	mkdir -p $(CHECKS_BUILD)
	cat build/top/4_place.log build/eco2/top/spares.log > $(CHECKS_BUILD)/scan_eco3_stitching.log
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_ECO3) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_eco3_final \
	    build/eco3/top/final/madoc_trk.v $(CHECKS_BUILD)/scan_eco3_stitching.log build/eco2/group/final/trk_group.v

# the same on the routed netlists of release 1.4, whose clock gates open in both test modes
SCAN_DESCRIPTION_LP ?= build/lp/top/final/madoc_trk_scan.csv
SCAN_DESCRIPTION_LP_GROUP ?= build/lp/group/final/trk_group_scan.csv
scan-sim-lp:
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_LP_GROUP) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_group_lp \
	    build/lp/group/final/trk_group.v build/lp/group_route/4_place.log
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_LP) $(scan_sim) tests/scan/run.sh $(CHECKS_BUILD)/scan_top_lp \
	    build/lp/top/final/madoc_trk.v build/lp/top_route/4_place.log build/lp/group/final/trk_group.v

# release 1.5's run with the state that scan shift can leave set from the testbench, on the lp copy
# The sign-off's mutation check keeps no names inside the partition, so this bench is run here. A
# failed assertion lets the simulator go on to its verdict and exit 1, so both must pass.
scan_state_out = $(CHECKS_BUILD)/scan_state_lp
scan-state-sim-lp:
	@test -f $(LP_TREE)/done || test -f $(LP_TREE)/tb/madoc_trk_scan_tb.sv || { echo "$(LP_TREE) is not built: make lp-tree"; exit 1; }
	rm -rf $(scan_state_out) && mkdir -p $(scan_state_out)
	grep -v PDK_ROOT $(LP_TREE)/tb/madoc_trk_tb.f | sed -e 's#^+incdir+#+incdir+$(LP_TREE)/#' \
	    -e 's#^tb/madoc_trk_tb.sv$$#tb/madoc_trk_scan_tb.sv#' -e 's#^\(rtl\|tb\)/#$(LP_TREE)/\1/#' > $(scan_state_out)/files.f
	@$(check_sim) -f $(scan_state_out)/files.f --top madoc_trk_tb +test=release_1_5 \
	    +case=$(LP_TREE)/tests/cases/strong_rewrite > $(scan_state_out)/release_1_5.log 2>&1; status=$$?; \
	verdict=$$(grep '^BENCH' $(scan_state_out)/release_1_5.log | tail -1); \
	grep 'assertion failed' $(scan_state_out)/release_1_5.log | head -5; \
	echo "release_1_5 with scan-loaded state: $${verdict:-no verdict}, exit $$status"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]

# the partition as a black box in the reference of a top's equivalence check
partition_box = --blackbox trk_group

# BENCH_EXTRA adds sources to both bench targets below, such as a monitor bound into trk_group
BENCH_EXTRA ?=

# the partition bench on the RTL, every run
# GROUP_BENCH_CASE is a folder whose edit.py spoils trk_group.sv; the target then must fail
GROUP_BENCH_CASE ?=
GROUP_BENCH_RUNS := events stops
group_bench_out = $(CHECKS_BUILD)/$(if $(GROUP_BENCH_CASE),$(notdir $(GROUP_BENCH_CASE)),group_bench)

group-bench-sim:
	rm -rf $(group_bench_out) && mkdir -p $(group_bench_out)
	$(if $(GROUP_BENCH_CASE),python3 $(GROUP_BENCH_CASE)/edit.py,cp) rtl/trk_group.sv $(group_bench_out)/trk_group.sv
	grep -v PDK_ROOT tb/trk_group_tb.f | sed 's#^rtl/trk_group.sv$$#$(group_bench_out)/trk_group.sv#' > $(group_bench_out)/files.f
	@status=0; \
	for run in $(GROUP_BENCH_RUNS); do \
	    $(check_sim) -f $(group_bench_out)/files.f $(BENCH_EXTRA) --top trk_group_tb +test=$$run > $(group_bench_out)/$$run.log 2>&1; \
	    verdict=$$(grep '^BENCH' $(group_bench_out)/$$run.log | tail -1); \
	    echo "$$run: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# the top's bench on the RTL, every run of design.json unless TOP_BENCH_RUNS names some
# TOP_BENCH_CASE is a folder whose edit.py spoils trk_group.sv
TOP_BENCH_CASE ?=
bench_plusargs = python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; print(runs[sys.argv[1]] if sys.argv[1:] else " ".join(runs))'
TOP_BENCH_RUNS ?= $(shell $(bench_plusargs))
top_bench_out = $(CHECKS_BUILD)/top_bench/$(if $(TOP_BENCH_CASE),$(notdir $(TOP_BENCH_CASE)),rtl)

top-bench-sim:
	rm -rf $(top_bench_out) && mkdir -p $(top_bench_out)
	$(if $(TOP_BENCH_CASE),python3 $(TOP_BENCH_CASE)/edit.py,cp) rtl/trk_group.sv $(top_bench_out)/trk_group.sv
	grep -v PDK_ROOT tb/madoc_trk_tb.f | sed 's#^rtl/trk_group.sv$$#$(top_bench_out)/trk_group.sv#' > $(top_bench_out)/files.f
	@status=0; \
	for run in $(TOP_BENCH_RUNS); do \
	    args=$$($(bench_plusargs) $$run) || { echo "$$run: no such run in design.json"; status=1; continue; }; \
	    $(check_sim) -f $(top_bench_out)/files.f $(BENCH_EXTRA) --top madoc_trk_tb $$args > $(top_bench_out)/$$run.log 2>&1; \
	    verdict=$$(grep '^BENCH' $(top_bench_out)/$$run.log | tail -1); \
	    echo "$$run: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# the top's bench on release 1.3's tree, every run of its configuration unless ECO3_BENCH_RUNS names some
# ECO3_BENCH_CASE is a folder whose edit.py spoils the tree's trk_loop_engine.sv
ECO3_TREE ?= build/eco3/tree
ECO3_CONFIG ?= eco/madoc_trk_eco3.json
ECO3_BENCH_CASE ?=
eco3_plusargs = python3 -c 'import json, sys; runs = json.load(open("$(ECO3_CONFIG)"))["bench"]["plusargs"]; print(runs[sys.argv[1]] if sys.argv[1:] else " ".join(runs))'
ECO3_BENCH_RUNS ?= $(shell $(eco3_plusargs))
eco3_bench_out = $(CHECKS_BUILD)/top_bench_eco3/$(if $(ECO3_BENCH_CASE),$(notdir $(ECO3_BENCH_CASE)),rtl)

.PHONY: top-bench-sim-eco3 mutants-eco3

top-bench-sim-eco3:
	@test -f $(ECO3_TREE)/done || { echo "$(ECO3_TREE) is not built: make eco3-tree"; exit 1; }
	rm -rf $(eco3_bench_out) && mkdir -p $(eco3_bench_out)
	$(if $(ECO3_BENCH_CASE),python3 $(ECO3_BENCH_CASE)/edit.py,cp) $(ECO3_TREE)/rtl/trk_loop_engine.sv \
	    $(eco3_bench_out)/trk_loop_engine.sv
	grep -v PDK_ROOT $(ECO3_TREE)/tb/madoc_trk_tb.f | sed -e 's#^+incdir+#+incdir+$(ECO3_TREE)/#' \
	    -e 's#^rtl/trk_loop_engine.sv$$#$(eco3_bench_out)/trk_loop_engine.sv#' -e 's#^\(rtl\|tb\)/#$(ECO3_TREE)/\1/#' \
	    > $(eco3_bench_out)/files.f
	@status=0; \
	for run in $(ECO3_BENCH_RUNS); do \
	    args=$$($(eco3_plusargs) $$run) || { echo "$$run: no such run in $(ECO3_CONFIG)"; status=1; continue; }; \
	    start=$$(date +%s.%N); \
	    $(check_sim) -f $(eco3_bench_out)/files.f $(BENCH_EXTRA) --top madoc_trk_tb $$args > $(eco3_bench_out)/$$run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep '^BENCH' $(eco3_bench_out)/$$run.log | tail -1); \
	    printf '%s: %s (%.1f s)\n' $$run "$${verdict:-no verdict}" $$seconds; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# release 1.3's late flags against spoiled loop engines
# The late_flags and cancel runs must pass on the tree as built, and at least one of them must end
# in BENCH FAIL with each folder of tests/cases/late_flags_mutants. A mutant whose edit or run gives
# no verdict fails the target as well as one that survives.
ECO3_MUTANTS = $(sort $(patsubst %/edit.py,%,$(wildcard tests/cases/late_flags_mutants/*/edit.py)))
ECO3_MUTANT_RUNS ?= late_flags cancel
eco3_mutants_out = $(CHECKS_BUILD)/mutants_eco3
eco3_mutant_bench = $(MAKE) --no-print-directory -f tools/checks.mk top-bench-sim-eco3 ECO3_TREE=$(ECO3_TREE) \
    ECO3_CONFIG=$(ECO3_CONFIG) ECO3_BENCH_RUNS="$(ECO3_MUTANT_RUNS)"

mutants-eco3:
	@test -f $(ECO3_TREE)/done || { echo "$(ECO3_TREE) is not built: make eco3-tree"; exit 1; }
	@test -n "$(ECO3_MUTANTS)" || { echo "no mutants in tests/cases/late_flags_mutants"; exit 1; }
	@rm -rf $(eco3_mutants_out) && mkdir -p $(eco3_mutants_out)
	@runs=$(words $(ECO3_MUTANT_RUNS)); \
	if $(eco3_mutant_bench) > $(eco3_mutants_out)/unchanged.log 2>&1; then \
	    echo "unchanged: $$(grep -c ': BENCH PASS' $(eco3_mutants_out)/unchanged.log) of $$runs runs pass"; \
	else \
	    grep -E '^[a-z_]+: ' $(eco3_mutants_out)/unchanged.log; \
	    echo "FAIL the unchanged tree fails its runs, so no mutant can be judged"; exit 1; \
	fi; \
	caught=0; status=0; \
	for mutant in $(ECO3_MUTANTS); do \
	    name=$$(basename $$mutant); log=$(eco3_mutants_out)/$$name.log; \
	    $(eco3_mutant_bench) ECO3_BENCH_CASE=$$mutant > $$log 2>&1; \
	    failed=$$(grep -E '^[a-z_]+: BENCH FAIL' $$log | cut -d: -f1 | tr '\n' ' '); \
	    judged=$$(grep -cE '^[a-z_]+: BENCH (PASS|FAIL)' $$log); \
	    if [ "$$judged" -ne $$runs ]; then \
	        echo "$$name: FAIL, $$judged of $$runs runs gave a verdict (see $$log)"; status=1; \
	    elif [ -n "$$failed" ]; then \
	        echo "$$name: caught by $$failed"; caught=$$((caught + 1)); \
	    else \
	        echo "$$name: FAIL, survived every run"; status=1; \
	    fi; \
	done; \
	echo "$$caught of $(words $(ECO3_MUTANTS)) mutants caught"; \
	exit $$status
