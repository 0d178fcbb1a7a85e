source [file dirname [info script]]/flat_load.tcl

# worst path and total negative slack of each check
# The path is read before the totals, because a new search frees the paths found earlier.
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "missing: no $check path in $mode at $corner"
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    set tns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set violations [sta::endpoint_violation_count $side]
    puts [format "result %s %s %s %.3f %.3f %d %s" $mode $corner $check $slack $tns $violations $endpoint]
}
