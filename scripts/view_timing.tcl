set side $::env(VIEW_SIDE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set_thread_count $::env(VIEW_THREADS)

proc read_cells {corner} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    foreach name [list sg13g2_stdcell_$cell_corner RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner \
                      RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner] {
        set lib [lindex [glob -nocomplain $platform/$name.lib $kit/*/lib/$name.lib] 0]
        if {$lib eq ""} {
            error "missing: Liberty view $name"
        }
        read_liberty $lib
    }
    return $cell_corner
}

proc need {path} {
    if {![file exists $path]} {
        error "missing: $path"
    }
    return $path
}

# design: both routed levels flat with their sign-off parasitics, the top with the partition's
# view, or a wrapper of the block's own view
switch $side {
    flat {
        set ::flat_own_constraints 1
        source [file dirname [info script]]/flat_load.tcl
    }
    group_view {
        set cell_corner [read_cells $corner]
        read_liberty [need $::env(GROUP_VIEWS)/trk_group_$corner.lib]
        read_verilog [need $::env(TOP_SIGNOFF)/layout/final.v]
        link_design madoc_trk
        read_spef [need $::env(TOP_SIGNOFF)/parasitics/$cell_corner.spef]
        set ::clock_tree_built 1
        read_sdc $::env(TOP_CONSTRAINTS)/madoc_trk.$mode.sdc
        set_propagated_clock [all_clocks]
    }
    block_view {
        read_cells $corner
        read_liberty [need $::env(BLOCK_VIEWS)/madoc_trk_${mode}_$corner.lib]
        read_verilog [need $::env(BLOCK_WRAPPER)]
        link_design madoc_trk_chip
        source [need $::env(BLOCK_PORTS)]
    }
    default {
        error "VIEW_SIDE is flat, group_view or block_view, not $side"
    }
}

# Common path pessimism is kept on every side. A port budget counts from a register near the mean
# arrival, which flat timing may find inside a partition, so flat timing alone would credit the
# clock path that this register shares with the partition's own.
set sta_crpr_enabled 0

set out [open $::env(VIEW_TSV) w]
proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "" || abs($value) > 1e6} {
        return NA
    }
    return [format %.4f $value]
}

# partition pins
# Clock, reset and test pins are left out. The slack of a hierarchical pin is that of the worst
# path through it.
set groups [lsort [lmap cell [get_cells -filter "ref_name == trk_group" *] {get_full_name $cell}]]
foreach group $groups {
    foreach pin [get_pins $group/*] {
        set name [get_full_name $pin]
        if {[regexp {/(core_clk|rst_n|test_mode|scan_en)$} $name]} {
            continue
        }
        puts $out "group_pin\t$name\t[slack $pin max]\t[slack $pin min]"
    }
}

# block ports
foreach port [get_ports *] {
    puts $out "port\t[get_full_name $port]\t[get_property $port direction]\t[slack $port max]\t[slack $port min]"
}

# port budgets
# Each budget counts from the register nearest the clock's mean arrival. The wrapper of the
# block's view takes these arrivals as absolute delays, since it has no register of its own.
if {$side ne "block_view"} {
    foreach clock {core_clk samp_clk scan_clk} {
        if {![llength [get_clocks -quiet $clock]]} {
            continue
        }
        set reference [at_mean_arrival $clock]
        if {[llength $reference] < 4} {
            error "no register to time the ports of $clock from"
        }
        set pin [lindex $reference 3]
        puts $out [format "reference\t%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] \
                       [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}

# the constraints as read, from which the block view's wrapper takes its port budgets
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -digits 6 $::env(VIEW_SDC)
}

# hold without the delay cells ahead of the partitions' scan inputs
# Each cell's delay is annotated as zero, so only its output slew stays.
set delays [get_cells -quiet partition_delay*]
foreach cell $delays {
    set_assigned_delay -cell -from [get_pins [get_full_name $cell]/A] -to [get_pins [get_full_name $cell]/X] 0
}
if {[llength $delays]} {
    foreach group $groups {
        foreach pin [get_pins $group/scan_in*] {
            puts $out "without_delay\t[get_full_name $pin]\t[slack $pin min]"
        }
    }
}
puts $out "done\t[llength $groups] partitions\t[llength $delays] delay cells"
close $out
