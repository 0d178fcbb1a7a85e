set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/6_groute.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
# A level that sets RECOVER_SLACK gives the setup slack above it back as smaller cells.
# The drivers of macro pins keep their size, since a smaller one missed an SRAM input's slew
# limit, and a repair of the design after the recovery crowded the wires over the SRAMs.
if {[info exists RECOVER_SLACK]} {
    set kept {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch] && ![[[$driver getInst] getMaster] isBlock]} {
                dict set kept [[$driver getInst] getName] 1
            }
        }
    }
    set kept [get_cells [dict keys $kept]]
    set_dont_touch $kept
    repair_timing -recover_power 100 -setup_margin $RECOVER_SLACK
    unset_dont_touch $kept
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
global_route -start_incremental
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
detailed_placement
global_route -end_incremental

# decap
# Decap cells go in before detailed routing, so that the router keeps its Metal1 spacing to
# them. They are placed where the static drop is highest, that is where the current is drawn.
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $DECAP_TARGET -cells $DECAP_CELLS -net VDD
global_connect
check_placement
check_supplies
save_stage 6_groute
