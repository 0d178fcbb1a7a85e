# hold in scan shift, on the routed design
# Hold repair before routing leaves the crossings between the samp_clk and core_clk trees about
# 0.2 ns short once the wires are extracted. This stage repairs them on the extracted routes and
# routes the new buffers.
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# With both corners loaded, the forwarded s_axi_aclk takes the slow corner's latency at the fast
# corner too and shows a hold miss that timing one corner at a time does not. Repair leaves it
# alone, so that it puts no buffers on the clock path.
set_false_path -hold -to [get_ports s_axi_aclk]

extract_parasitics -for_timing
report_worst_slack -min
repair_routed_timing -hold_margin $HOLD_SLACK_MARGIN
check_placement
global_connect
check_supplies

extract_parasitics -for_timing
foreach name $::flow_corners {
    report_checks -corner $name -path_delay min -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded > $results/6_eco.$name.min.rpt
}
report_worst_slack -max
report_worst_slack -min
save_stage 6_eco
