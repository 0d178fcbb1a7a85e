# scan twins of registers that an ECO added, each stitched into the nearest link of the given chains
# Sourced by the spare stage after its rows are read. Each chain takes the same number of
# registers, so that the chains stay balanced.
source [file dirname [info script]]/scan_rules.tcl
set scan_registers $::env(SPARE_SCAN_REGISTERS)
set scan_chains $::env(SPARE_SCAN_CHAINS)

# the registers, swapped in place for their twins under the same names
set twins {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set wanted 0
    foreach pattern $scan_registers {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        error "scan: $name is a $master, which has no scan twin"
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set spans [$box yMin] [lsearch -all -inline -not -index 2 [dict get $spans [$box yMin]] $inst]
    set twin [new_inst [dict get $scan_twins $master] [$inst getName].scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set original [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $original
    place_cell $twin $cx $cy
    lappend twins $twin
}
if {![llength $twins]} {
    error "scan: no register matches $scan_registers"
}
puts "scan: [llength $twins] registers swapped for their scan twins"

# links of the chains: the net into each flop's scan input, and where that net is driven from
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "scan: net [$net getName] has no driver"
}
# the scan input that a net reaches, directly or through buffers and inverters, as {flop net}
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list [$iterm getInst] $net]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [next_scan_input [$output getNet] [expr {$depth - 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}
set links {}
set lengths {}
foreach chain $scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set found [next_scan_input $net 8]
        if {![llength $found]} {
            break
        }
        lassign $found inst link
        lappend links [list $chain $link $inst [driver_centre $link] [centre $inst]]
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    if {$length == 0} {
        error "scan: chain $chain reaches no scan flop"
    }
    dict set lengths $chain $length
}
# nearest links, with an equal share of the registers for each chain
set share [expr {[llength $twins] / [llength $scan_chains]}]
if {$share * [llength $scan_chains] != [llength $twins]} {
    error "scan: [llength $twins] registers do not share equally among chains $scan_chains"
}
set costs {}
foreach twin $twins {
    lassign [centre $twin] x y
    foreach link $links {
        lassign $link chain net inst from to
        set cost [expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y) + abs([lindex $to 0] - $x) + abs([lindex $to 1] - $y)
                        - abs([lindex $from 0] - [lindex $to 0]) - abs([lindex $from 1] - [lindex $to 1])}]
        lappend costs [list $cost $twin $link]
    }
}
set taken {}
set used_links {}
set stitched {}
foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry cost twin link
    lassign $link chain net inst
    set count [expr {[dict exists $taken $chain] ? [dict get $taken $chain] : 0}]
    if {[dict exists $stitched $twin] || [dict exists $used_links [$inst getName]] || $count >= $share} {
        continue
    }
    dict set stitched $twin [list $chain $cost]
    dict set used_links [$inst getName] 1
    dict incr taken $chain

    # scan input from the link, the next flop's scan input from the twin
    [$inst findITerm SCD] disconnect
    [$twin findITerm SCD] connect $net
    [$inst findITerm SCD] connect [[$twin findITerm Q] getNet]
    puts [format "scan: %s into chain %s ahead of %s, %.1f um more wire" [$twin getName] $chain [$inst getName] [expr {$cost / double($::dbu)}]]
}

# scan enable from the nearest enable net of the chains' flops that has a load to spare
foreach twin $twins {
    lassign [centre $twin] x0 y0
    set best {}
    foreach link $links {
        set enable [[lindex $link 2] findITerm SCE]
        set net [$enable getNet]
        if {$net eq "NULL" || [loads $net] >= 8} {
            continue
        }
        lassign [lindex $link 4] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "scan: no scan enable net of chains $scan_chains has a load to spare"
    }
    [$twin findITerm SCE] connect [lindex $best 1]
}
foreach chain $scan_chains {
    puts "scan: chain $chain holds [expr {[dict get $lengths $chain] + [dict get $taken $chain]}] flops"
}
