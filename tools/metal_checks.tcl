# wiring of the routed change by metal alone: opens, dead ends, rings and joints
set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults"
}
