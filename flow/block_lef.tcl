# hand-off abstract of a routed level
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/antenna.tcl

# The chip's own TopMetal2 straps land on the level's supply pins there, so no layer above the
# level's top routing layer is obstructed.
file mkdir $results/abstract
write_abstract_lef -bloat_occupied_layers $results/abstract/$level.bare.lef
annotate_abstract $results/abstract/$level.bare.lef $results/abstract/$level.lef $MAX_ROUTING_LAYER
