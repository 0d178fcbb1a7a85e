set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, macros last; the flow platform's views first, as the layout reads them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view {folder name} {
    set own $::platform/$folder/$name
    if {[file exists $own]} {
        return $own
    }
    return [glob $::kit/*/$folder/$name]
}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram $srams {
    read_liberty [view lib ${sram}_slow_1p08V_125C.lib]
}
foreach lib [string trim [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]] {
    read_liberty $lib
}

# wire estimate from the kit rather than a wire load model
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach sram $srams {
    read_lef [view lef $sram.lef]
}

# scan flops are swapped in by the layout flow, latches and tristates are not wanted
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(SYNTH_THREADS)

# registers stay as written, so the signoff RTL check can pair them
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

set boxes [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]
set rtl_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
