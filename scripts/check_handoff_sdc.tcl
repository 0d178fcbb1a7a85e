# one hand-off SDC read in a clean session, with only the hand-off views of its level
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
foreach name [list sg13g2_stdcell_$cell_corner RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner \
                  RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner] {
    read_liberty [lindex [glob $platform/$name.lib $kit/*/lib/$name.lib] 0]
}
foreach lib $::env(CHECK_BLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

set sdc $::env(CHECK_SDC)
read_sdc $sdc
puts "read $sdc: clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }]"
