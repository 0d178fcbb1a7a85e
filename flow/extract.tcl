# nominal parasitics of a routed level, extracted as sign-off extracts them
# This runs in openroad. The layout tool's own extraction with the same rules gave the partition's
# clock tree 0.04 to 0.05 ns less delay to a flop, which the timing views took into their checks.
set kit $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc view {folder name} {
    set own $::platform/$folder/$name
    if {[file exists $own]} {
        return $own
    }
    return [glob $::kit/libs.ref/*/$folder/$name]
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef [view lef $sram.lef]
}
foreach lef $::env(EXTRACT_BLOCK_LEF) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
