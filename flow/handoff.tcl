# parasitics of a routed level for the hand-off
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

extract_parasitics -for_timing
file mkdir $::env(HANDOFF_OUT)
write_spef $::env(HANDOFF_OUT)/$level.spef
