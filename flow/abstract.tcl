set ::timing_view 1
set ::clock_tree_built [expr {$::env(FLOW_INPUT) ni {3_grid 4_place}}]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

# views of the partition for the top, one corner a session
# Behind the tree the wires come from the nominal extraction of extract.tcl, at this corner's RC.
file mkdir $results/abstract
if {$::clock_tree_built} {
    read_corner_parasitics $::env(FLOW_PARASITICS) $corner $results/abstract
} else {
    estimate_parasitics -placement
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$level.bare.lef
    source [file dirname [info script]]/antenna.tcl
    annotate_abstract $results/abstract/$level.bare.lef $results/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/abstract/${level}_$corner.lib
