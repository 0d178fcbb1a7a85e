# hold in scan shift
# The stage reads the scan shift constraints, in which scan_clk clocks every register. Paths
# that cross between the samp_clk and core_clk trees in function are then timed for hold too,
# and the capture side's longer tree makes them fail.
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# With both corners loaded, the forwarded s_axi_aclk takes the slow corner's latency at the fast
# corner too and shows a hold miss that timing one corner at a time does not. Repair leaves it
# alone, so that it puts no buffers on the clock path.
set_false_path -hold -to [get_ports s_axi_aclk]

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
foreach name $::flow_corners {
    report_checks -corner $name -path_delay min -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded > $results/5_shift.$name.min.rpt
}
report_worst_slack -min
save_stage 5_shift
