set ::partition_view 1
set ::clock_tree_built [expr {$::env(FLOW_INPUT) ni {3_grid 4_place}}]
source [file dirname [info script]]/load.tcl

# views of the partition for the top, one corner a session
if {$::clock_tree_built} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}
file mkdir $results/abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/abstract/${level}_$corner.lib
