SYNTH_THREADS := 8
LAYOUT_THREADS := 8
EQCHECK_THREADS := 8

# synthesis: $(call synthesize,TOP,OUT,RTL,SDC,BLACKBOXES,LIBS)
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_EXTRA_LIBS="$(6)" \
SYNTH_INCLUDE=rtl SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
|| { tail -20 $(2)/synth.log; exit 1; }
endef

# flat timing session of both levels: $(call timing_session,THREADS,SCRIPT)
# It runs in laypnr, which joins both levels' parasitics on a net across a partition's edge.
timing_session = FLAT_THREADS=$(1) laypnr -no_init -no_splash -exit $(2)

# layout stage: $(call layout,SCRIPT,LOG)
define layout
laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# equivalence of a placed netlist with the RTL: $(call equivalence,TOP,FOLDER,NETLIST,SYNTH_FOLDER,RTL,CLOCKS)
# eqcheck refuses links and inputs in its working folder, so the job runs in the real folder
# with its inputs one folder below. The scan outputs come off both sides, and scan_en is held low.
define equivalence
rm -rf $(2) && mkdir -p $(2)/in
gatesyn ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out -I rtl -o $(2)/in/reference.v --findings $(2)/in/reference.findings $(5) \
    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/strip_port.py $(3) $(2)/in/netlist.v $(1) scan_out
cp -r $(4)/stages $(2)/in/stages
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: $(1)" \
    "verilog_design2_top: $(1)" \
    "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQCHECK_LIBS)))']" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(6)]" \
    "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "hints: ['in/stages']" \
    "budget_wall_s: 1800" \
    "threads: $(EQCHECK_THREADS)" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml
endef

comma := ,
space := $(empty) $(empty)
kit_view = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1) $(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lib/$(1)))
EQCHECK_LIBS = $(call kit_view,sg13g2_stdcell_slow_1p08V_125C.lib) \
    $(call kit_view,RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib) \
    $(call kit_view,RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)


# a patch mapped onto the given cell kinds: $(call map_patch,TOP,RTL,CELLS,OUT)
define map_patch
mkdir -p $(dir $(4))
PATCH_TOP=$(1) PATCH_RTL=$(2) PATCH_CELLS="$(3)" PATCH_OUT=$(4) gatesyn tools/patch_synth.tcl > $(4:.v=.log) 2>&1 \
|| { tail -20 $(4:.v=.log); exit 1; }
endef
