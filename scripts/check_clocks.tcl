source [file dirname [info script]]/flat_load.tcl
set failures 0

# The specification sets the limits at the slow corner. At any other corner the figures are
# printed for information and no limit is judged.
set judged [expr {$corner eq "slow"}]
proc verdict {pass} {
    if {!$::judged} {
        return "not judged"
    }
    if {$pass} {
        return "pass"
    }
    incr ::failures
    return "FAIL"
}

# scheduled offsets as each level's constraints give them
proc scheduled {sdc} {
    set offsets {}
    set text [read [open $sdc]]
    set pattern {set_clock_latency\s+(-?[0-9.]+)\s+\[get_pins\s+\{?([^\]\}]+)\}?\]}
    foreach {match latency pins} [regexp -all -inline $pattern $text] {
        foreach pin $pins {
            lappend offsets $pin $latency
        }
    }
    if {![llength $offsets]} {
        error "missing: no scheduled offset in $sdc"
    }
    return $offsets
}
set plan [dict create top [scheduled $::env(TOP_CONSTRAINTS)/madoc_trk.func.sdc]]
set group_plan [scheduled $::env(TOP_CONSTRAINTS)/trk_group.func.sdc]
foreach group $groups {
    dict set plan $group $group_plan
}

# clock arrivals at every register reached from the core_clk pin
# An arrival is taken midway between its early and late value, so the derates cancel.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"core_clk" ni $clocks && "axi_clk" ni $clocks} continue
    set name [get_full_name $pin]
    set level top
    set local $name
    if {[regexp {^([^/]+)/(.*)$} $name match prefix rest] && $prefix in $groups} {
        set level $prefix
        set local $rest
    }
    set offset ""
    dict for {pattern latency} [dict get $plan $level] {
        if {[string match $pattern $local]} {
            set offset $latency
        }
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend sinks [list $name $level $arrival $offset]
}

# insertion delay
set insertion_limit 5.1
puts [format "%-10s %7s %9s %9s  %s" level sinks earliest latest "latest sink"]
set worst 0.0
foreach level [list top {*}$groups] {
    set own [lsort -real -index 2 [lsearch -all -inline -index 1 $sinks $level]]
    if {![llength $own]} {
        puts "missing: no core_clk sink in $level"
        lappend missing "core_clk sinks of $level"
        continue
    }
    set last [lindex $own end]
    puts [format "%-10s %7d %9.3f %9.3f  %s" $level [llength $own] [lindex $own 0 2] [lindex $last 2] [lindex $last 0]]
    set worst [expr {max($worst, [lindex $last 2])}]
}
if {![llength $sinks]} {
    error "missing: no core_clk sink"
}
set arrivals [lmap sink $sinks {lindex $sink 2}]
set insertion [list [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
puts [format "insertion over %d sinks: minimum %.3f ns, mean %.3f ns, maximum %.3f ns" [llength $sinks] {*}$insertion]
puts [format "insertion delay %.3f ns, limit %.1f ns: %s\n" $worst $insertion_limit [verdict [expr {$worst <= $insertion_limit}]]]

# skew among registers without a scheduled offset
set skew_limit 0.7
set plain [lsort -real -index 2 [lsearch -all -inline -index 3 $sinks ""]]
set first [lindex $plain 0]
set last [lindex $plain end]
set skew [expr {[lindex $last 2] - [lindex $first 2]}]
set mean [expr {[tcl::mathop::+ {*}[lmap sink $plain {lindex $sink 2}]] / [llength $plain]}]
puts [format "earliest %.3f ns at %s" [lindex $first 2] [lindex $first 0]]
puts [format "latest   %.3f ns at %s" [lindex $last 2] [lindex $last 0]]
puts [format "skew over %d registers %.3f ns, limit %.1f ns, mean arrival %.3f ns: %s\n" \
    [llength $plain] $skew $skew_limit $mean [verdict [expr {$skew <= $skew_limit}]]]

# scheduled offsets against the mean arrival of the other registers
set tolerance 0.25
set largest 1.5
set offset_sinks [lsort -index 0 [lsearch -all -inline -not -index 3 $sinks ""]]
puts [format "%-55s %8s %8s %8s %8s" "scheduled sink" planned arrival achieved error]
foreach sink $offset_sinks {
    lassign $sink name level arrival planned
    set achieved [expr {$arrival - $mean}]
    set error [expr {$achieved - $planned}]
    set verdict [verdict [expr {abs($error) <= $tolerance && abs($achieved) <= $largest}]]
    puts [format "%-55s %8.3f %8.3f %8.3f %8.3f %s" $name $planned $arrival $achieved $error \
        [expr {$verdict eq "FAIL" ? $verdict : ""}]]
}
if {$judged} {
    puts "offsets within $tolerance ns of plan and at most $largest ns\n"
}
set expected [expr {4 + 3 * [llength $groups]}]
if {[llength $offset_sinks] != $expected} {
    puts "missing: [llength $offset_sinks] scheduled sinks found, $expected planned"
    lappend missing "scheduled sinks"
}

# figures for the table of both corners
if {[info exists ::env(CLOCK_TABLE)]} {
    set table [open $::env(CLOCK_TABLE) w]
    puts $table [join {sink planned_offset planned_arrival arrival offset} \t]
    foreach {name value} [list minimum [lindex $insertion 0] mean [lindex $insertion 1] maximum [lindex $insertion 2]] {
        puts $table [join [list "core_clk insertion, $name" "" "" [format %.3f $value] ""] \t]
    }
    set rows [list [list "registers without an offset, mean" 0 $mean]]
    foreach sink $offset_sinks {
        lassign $sink name level arrival planned
        lappend rows [list $name $planned $arrival]
    }
    foreach row $rows {
        lassign $row name planned arrival
        puts $table [join [list $name [format %.3f $planned] [format %.3f [expr {$mean + $planned}]] \
            [format %.3f $arrival] [format %.3f [expr {$arrival - $mean}]]] \t]
    }
    close $table
}

if {!$judged && ![llength $missing]} {
    puts "clock figures ($corner, $mode): information only, the limits are judged at the slow corner"
    exit 0
}
if {$failures || [llength $missing]} {
    puts "FAIL clock targets ($corner, $mode): $failures misses, [llength $missing] inputs missing"
    exit 1
}
puts "PASS clock targets ($corner, $mode)"
