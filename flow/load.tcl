set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/$level.tcl

# views
# The flow platform's views come first, as sign-off reads them, and the kit's serve where the
# platform has none.
proc view {folder name} {
    set own $::platform/$folder/$name
    if {[file exists $own]} {
        return $own
    }
    return [glob $::kit/*/$folder/$name]
}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach sram $srams {
    read_lef [view lef $sram.lef]
}
foreach lef $::env(FLOW_BLOCK_LEF) {
    read_lef $lef
}
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

# Stages that repair hold set flow_corners before this file is sourced, and get the slow and the
# fast corner in one session. A block's views are then taken per corner from the slow view's name.
proc read_corner {corner args} {
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty {*}$args [view lib sg13g2_stdcell_$cell_corner.lib]

    # The platform's copy of the single-port SRAM view gives its outputs' capacitance limit in
    # farads, which reads as zero and stops repair at those pins. The kit's views are read instead.
    foreach sram $::srams {
        read_liberty {*}$args [glob $::kit/*/lib/${sram}_$sram_corner.lib]
    }
    foreach lib $::env(FLOW_BLOCK_LIB) {
        read_liberty {*}$args [string map [list _slow.lib _$corner.lib] $lib]
    }
}
if {[info exists ::flow_corners]} {
    define_corners {*}$::flow_corners
    foreach name $::flow_corners {
        read_corner $name -corner $name
    }
} else {
    read_corner $corner
}

# design
if {$::env(FLOW_INPUT) eq "netlist"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $level
} else {
    read_db $results/$::env(FLOW_INPUT).odb
}
set block [ord::get_db_block]

# constraints
# Every object query in the constraints must find something. The queries are wrapped while
# the file is read, and an empty answer stops the stage. Stages behind the clock tree set
# clock_tree_built first and time with propagated clocks.
proc read_constraints {} {
    set ::unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_QUERY {*}$args]
            if {![llength $found]} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {[llength $::unmatched]} {
        foreach miss $::unmatched {
            puts "constraint matches nothing: $miss"
        }
        error "[llength $::unmatched] constraint queries match nothing"
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_constraints

source $platform/setRC.tcl
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

proc check_supplies {} {
    set open_supplies 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_supplies
            }
        }
    }
    if {$open_supplies} {
        error "$open_supplies supply pins unconnected"
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
