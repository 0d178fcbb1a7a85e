# deliberately bad partition views: written as for runs G6 and T6, from the layout tool's own
# extraction at nominal RC, which the top reads up to 0.04 ns too well in hold at the fast corner
# and 0.08 ns at the slow corner
set ::timing_view 1
set ::clock_tree_built 1
source flow/load.tcl

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
file mkdir $::env(CASE_OUTPUT)
write_timing_model -library_name trk_group_$corner -cell_name trk_group $::env(CASE_OUTPUT)/trk_group_$corner.lib
