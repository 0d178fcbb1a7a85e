# a functional patch mapped onto the spare clusters' cell kinds alone, for a metal-only change
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $::env(PATCH_CELLS)} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred
set_thread_count 1

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
synthesize -effort high
report_cell_usage -flat
write_netlist -flat $::env(PATCH_OUT)
