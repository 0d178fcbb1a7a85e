set ::partition_view 1
source [file dirname [info script]]/load.tcl

# views of the placed partition for the top, one corner a session
estimate_parasitics -placement
file mkdir $results/abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/abstract/${level}_$corner.lib
