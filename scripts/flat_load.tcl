set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {[info exists ::env(FLAT_THREADS)]} {
    set_thread_count $::env(FLAT_THREADS)
}
set missing {}

proc need {path} {
    if {[file exists $path]} {
        return 1
    }
    puts "missing: $path"
    lappend ::missing $path
    return 0
}

# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach name [list sg13g2_stdcell_$cell_corner RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner \
                  RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner] {
    set lib [lindex [glob -nocomplain $platform/$name.lib $kit/*/lib/$name.lib] 0]
    if {$lib eq ""} {
        error "missing: Liberty view $name"
    }
    read_liberty $lib
}

# netlists and parasitics
# Each level comes from its own sign-off run. Until the top has one, its latest database with
# wires estimated from the placement stands in, and the check cannot pass.
set group_netlist $::env(GROUP_SIGNOFF)/layout/final.v
set group_parasitics $::env(GROUP_SIGNOFF)/parasitics/$cell_corner.spef
if {[need $group_netlist] + [need $group_parasitics] < 2} {
    error "missing: sign-off data of trk_group"
}
set top_netlist $::env(TOP_SIGNOFF)/layout/final.v
set top_parasitics $::env(TOP_SIGNOFF)/parasitics/$cell_corner.spef
if {[need $top_netlist] + [need $top_parasitics] < 2} {
    set top_netlist $::env(TOP_ESTIMATE).v
    set top_parasitics $::env(TOP_ESTIMATE).spef
    if {![file exists $top_netlist] || ![file exists $top_parasitics]} {
        error "missing: sign-off data and a placement estimate of madoc_trk"
    }
    puts "top taken from the placement estimate $top_netlist"
}
read_verilog $group_netlist
read_verilog $top_netlist
link_design madoc_trk
set groups [lsort [lmap cell [get_cells -filter "ref_name == trk_group" *] {get_full_name $cell}]]
if {![llength $groups]} {
    error "missing: no trk_group instance in $top_netlist"
}
foreach group $groups {
    read_spef -path $group $group_parasitics
}
read_spef $top_parasitics

# constraints of the top with the built tree
# The top's sign-off run resolved every port budget to a reference register of the top, as the
# SDC's mean clock arrival chose it there. Flat timing reads those resolved constraints, because
# read afresh on both levels the SDC would take a partition's register as the reference. A
# script that compares references itself sets flat_own_constraints to read the SDC as written.
set ::clock_tree_built 1
set resolved $::env(TOP_SIGNOFF)/timing/$mode/$cell_corner/effective.sdc
if {[file exists $resolved] && ![info exists ::flat_own_constraints]} {
    # that file gives loads in fF, with no units line
    set_cmd_units -capacitance fF
    read_sdc $resolved
    set_cmd_units -capacitance pF
} else {
    need $resolved
    read_sdc $::env(TOP_CONSTRAINTS)/madoc_trk.$mode.sdc
}
set_propagated_clock [all_clocks]
