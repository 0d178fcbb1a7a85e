# routes of the metal-only change back on the patched top, checks, timing and the routed layout
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

set changed [split [string trim [read [open $results/metal_nets.txt]]] \n]
set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "changed nets without routes: $unrouted"
}

# checks of the routed change
source $::env(METAL_CHECKS)
drt::check_drc -output_file $results/metal_final.drc.rpt
set antenna_nets [check_antennas -report_file $results/metal_final.antenna.rpt]
puts "metal: [expr {$antenna_nets ? $antenna_nets : 0}] nets break the antenna rules"

# timing on extracted wires
extract_parasitics -for_timing
foreach name $::flow_corners {
    foreach check {max min} {
        report_checks -corner $name -path_delay $check -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} > $results/metal_final.$name.$check.rpt
    }
}
set spares {}
foreach line [lrange [split [string trim [read [open $::env(METAL_SPARES)]]] \n] 1 end] {
    if {![string match #* $line]} {
        lappend spares [lindex [split $line \t] 2]
    }
}
close [open $results/metal_final.spares.rpt w]
foreach name $::flow_corners {
    foreach check {max min} {
        report_checks -corner $name -path_delay $check -through [get_cells $spares] \
            -format full_clock_expanded -fields {slew cap fanout} >> $results/metal_final.spares.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/metal_final.electrical.rpt
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts "metal: worst setup [format %.3f $worst_setup], worst hold [format %.3f $worst_hold]"

save_stage 7_final
file mkdir $results/final
write_db $results/final/$level.odb
write_def $results/final/$level.def
write_verilog $results/final/$level.v
write_verilog -include_pwr_gnd -remove_cells $FILL_CELLS $results/final/$level.pg.v

set figures [open $results/metal_figures.txt w]
puts $figures "spares_used [llength $spares]"
puts $figures "nets_rerouted [llength $changed]"
puts $figures "antenna_nets [expr {$antenna_nets ? $antenna_nets : 0}]"
puts $figures "worst_setup [format %.3f $worst_setup]"
puts $figures "worst_hold [format %.3f $worst_hold]"
close $figures
