# views for a scratch design of a metal-only change, read from DEF
source [file dirname [info script]]/$::env(FLOW_LEVEL).tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)
proc view {folder name} {
    set own $::platform/$folder/$name
    if {[file exists $own]} {
        return $own
    }
    return [glob $::kit/*/$folder/$name]
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef [view lef $sram.lef]
}
foreach lef $::env(FLOW_BLOCK_LEF) {
    read_lef $lef
}
