# nominal parasitics at a corner's RC
# Sign-off times the slow corner at maximum and the fast at minimum RC, the kit rules' capacitance
# times 1.12 and 0.88. A copy of the file with its capacitance unit scaled is read, then removed.
proc read_corner_parasitics {spef corner folder args} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set scaled $folder/[file rootname [file tail $spef]].$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        file delete $scaled
        error "$spef has no C_UNIT line"
    }
    read_spef {*}$args $scaled
    file delete $scaled
}
