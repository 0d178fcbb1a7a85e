set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# detailed route
detailed_route -output_drc $results/6_route.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER
check_antennas -report_file $results/6_route.antenna.rpt
save_stage 6_route

# timing on extracted wires
extract_parasitics -for_timing
foreach name $::flow_corners {
    foreach check {max min} {
        report_checks -corner $name -path_delay $check -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} > $results/6_route.$name.$check.rpt
    }
}
report_clock_skew > $results/6_route.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_route.electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
