set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# fill
filler_placement $FILL_CELLS
check_placement
global_connect
check_supplies

# routed layout
set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults"
}
drt::check_drc -output_file $results/7_final.drc.rpt
check_antennas -report_file $results/7_final.antenna.rpt
save_stage 7_final
file mkdir $results/final
write_db $results/final/$level.odb
write_def $results/final/$level.def
write_verilog $results/final/$level.v
write_verilog -include_pwr_gnd -remove_cells $FILL_CELLS $results/final/$level.pg.v

# timing on extracted wires
extract_parasitics -for_timing
foreach name $::flow_corners {
    foreach check {max min} {
        report_checks -corner $name -path_delay $check -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} > $results/7_final.$name.$check.rpt
    }
}
report_clock_skew > $results/7_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_final.electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
