set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level.tcl
source flow/scan_rules.tcl

proc view {folder name} {
    set own $::platform/$folder/$name
    if {[file exists $own]} {
        return $own
    }
    return [glob $::kit/*/$folder/$name]
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef [view lef $sram.lef]
}
foreach lef $::env(FLOW_BLOCK_LEF) {
    read_lef $lef
}
read_db $results/$::env(FLOW_INPUT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc verdict {name problems {detail ""}} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        incr ::failures
    } else {
        puts "PASS $name $detail"
    }
}

# outline, frozen with the RTL
# The top must also keep the 5:1 shape of the specification's floorplan, within 1%.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
lassign $DIE_AREA frozen_width frozen_height
set problems {}
if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
    lappend problems [format "die %.2f x %.2f um, frozen at %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]
}
set ratio [expr {$die_width / $die_height}]
if {$level eq "madoc_trk" && abs($ratio - 5.0) > 0.05} {
    lappend problems [format "die %.3f:1, planned 5:1" $ratio]
}
verdict outline $problems [format "(%.2f x %.2f um, %.3f:1)" $die_width $die_height $ratio]

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        set block_area [expr {$block_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $block_area)}]
lassign $UTILIZATION_RANGE lowest highest
set problems {}
if {$utilization < $lowest || $utilization > $highest} {
    lappend problems [format "utilization %.1f%% outside %s%% to %s%%" $utilization $lowest $highest]
}
verdict utilization $problems [format "%.1f%%" $utilization]

# macros: place, orientation, status
set regions [dict create core [list [microns [$core xMin]] [microns [$core xMax]]]]
set property [odb::dbStringProperty_find $block flow_regions]
if {$property ne "NULL"} {
    set regions [$property getValue]
}
set problems {}
set macros {}
set stack_depth {}
foreach rule $MACROS {
    lassign $rule pattern master_name edge orientation region
    if {$region eq ""} {
        set region core
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend problems "$pattern: [llength $found] instances of $master_name"
        continue
    }
    set inst [lindex $found 0]
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        lappend problems "[$inst getName]: orientation [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName]: placement status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName]: outside the core"
    }
    if {([$box xMin] % 5) || ([$box yMin] % 5)} {
        lappend problems "[$inst getName]: off the manufacturing grid"
    }
    lassign [dict get $regions $region] left right
    if {[microns [$box xMin]] < $left || [microns [$box xMax]] > $right} {
        lappend problems "[$inst getName]: outside the $region region"
    }
    set depth [expr {[dict exists $stack_depth $region,$edge] ? [dict get $stack_depth $region,$edge] : 0.0}]
    dict set stack_depth $region,$edge [expr {$depth + [microns [$box dy]] + $MACRO_STACK_CHANNEL}]
    if {$edge eq "north"} {
        set gap [expr {[microns [$core yMax]] - $depth - [microns [$box yMax]]}]
    } else {
        set gap [expr {[microns [$box yMin]] - [microns [$core yMin]] - $depth}]
    }
    if {abs($gap) > 0.01} {
        lappend problems [format "%s: %.2f um from its place on the %s edge" [$inst getName] $gap $edge]
    }
}
if {[info exists COLUMNS]} {
    foreach column $COLUMNS {
        lassign $column name width
        if {$width ne "partition"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "partition $name missing"
            continue
        }
        lappend macros $inst
        set box [$inst getBBox]
        lassign [dict get $regions $name] left right
        if {abs([microns [$box xMin]] - $left) > 0.01 || abs([microns [$box yMin]] - [microns [$core yMin]] - $BAND_HEIGHT) > 0.01} {
            lappend problems "partition $name is not at its column above the band"
        }
        if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "partition $name: [$inst getOrient], [$inst getPlacementStatus]"
        }
    }
}
verdict macros $problems "([llength $macros] placed as planned)"

# keep-outs around the macros
lassign $MACRO_PLACE_HALO halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            lappend problems "row [$row getName] inside the keep-out of [$macro getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMin] < $x1 && [$ibox xMax] > $x0 && [$ibox yMin] < $y1 && [$ibox yMax] > $y0} {
            lappend problems "[$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}
verdict keep-outs $problems

# pins: edge, stretch and layer
set die [$block getDieArea]
set placed_macros {}
foreach rule $MACROS macro [lrange $macros 0 [llength $MACROS]-1] {
    dict set placed_macros [lindex $rule 0] $macro
}
set problems {}
set checked 0
foreach rule $PIN_REGIONS {
    lassign $rule edge stretch patterns
    if {[lindex $stretch 0] eq "west_of"} {
        set from 0
        set to [expr {[microns [[[dict get $placed_macros [lindex $stretch 1]] getBBox] xMin]]}]
    } elseif {[lindex $stretch 0] eq "east_of"} {
        set from [microns [[[dict get $placed_macros [lindex $stretch 1]] getBBox] xMax]]
        set to [microns [$die xMax]]
    } elseif {[lindex $stretch 0] eq "region"} {
        lassign [dict get $regions [lindex $stretch 1]] from to
    } else {
        lassign $stretch from to
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match [string map {\[ \\[ \] \\]} $pattern] $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        incr checked
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend problems "$name: no pin"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
            top { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
            left { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
            right { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
        }
        if {!$on_edge} {
            lappend problems "$name: not on the $edge edge"
        } elseif {$along < $from || $along > $to} {
            lappend problems [format "%s: at %.2f, outside %.2f to %.2f of the %s edge" $name $along $from $to $edge]
        }
        if {$layer ni [list $IO_PLACER_H $IO_PLACER_V]} {
            lappend problems "$name: on $layer"
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$checked != $signal_ports} {
    lappend problems "[expr {$signal_ports - $checked}] ports without a pin rule"
}
verdict pins $problems "($checked ports)"

# scan chains
# Repair may have buffered a flop's output, so a link is followed through buffers and inverters.
proc fanout_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[fanout_nets [$output getNet]]
                }
            }
        }
    }
    return $nets
}

proc scan_loads {net} {
    set loads {}
    foreach each [fanout_nets $net] {
        foreach iterm [$each getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}

proc reaches_port {net port} {
    return [expr {[$port getNet] in [fanout_nets $net]}]
}

set problems {}
set on_chain {}
set lengths {}
set domain_of_chain {}
set chain_count 0
foreach domain $SCAN_DOMAINS {
    lassign $domain clocks chains
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend domain_of_chain $clocks
    }
    incr chain_count $chains
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$SCAN_FIRST_CHAIN + $chain}]
    set head [$block findBTerm "$SCAN_IN_PORT\[$index\]"]
    set tail [$block findBTerm "$SCAN_OUT_PORT\[$index\]"]
    if {$head eq "NULL" || $tail eq "NULL"} {
        lappend problems "chain $index: no ports"
        continue
    }
    set net [$head getNet]
    set length 0
    while {$net ne "NULL" && ![reaches_port $net $tail]} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            lappend problems "chain $index: net [$net getName] feeds [llength $next] scan inputs"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend problems "chain $index: [$flop getName] met twice"
            break
        }
        dict set on_chain [$flop getName] $index
        if {[scan_excluded [$flop getName]]} {
            lappend problems "chain $index: [$flop getName] must stay off the chains"
        }
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
        lappend problems "chain $index: broken after $length flops"
    }
    lappend lengths $length
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [dict values $scan_twins] && ![dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName]: scan flop on no chain"
    }
    if {[dict exists $scan_twins $master] && ![scan_excluded [$inst getName]]} {
        lappend problems "[$inst getName]: plain flop left"
    }
}
foreach domain $SCAN_DOMAINS {
    set clocks [lindex $domain 0]
    set domain_lengths {}
    foreach length $lengths clock_list $domain_of_chain {
        if {$clock_list eq $clocks} {
            lappend domain_lengths $length
        }
    }
    if {[llength $domain_lengths] && [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
        lappend problems "chains of $clocks unbalanced: $domain_lengths"
    }
}
verdict chains $problems "(lengths $lengths)"

# routing layers against the specification's limits
set problems {}
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
if {$MAX_ROUTING_LAYER ne $top_layer} {
    lappend problems "highest routing layer $MAX_ROUTING_LAYER, the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ni [list $top_supply_layer {*}$PDN_PIN_LAYERS]} {
                    lappend problems "supply pin [$bterm getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}
verdict layers $problems "(signals to $MAX_ROUTING_LAYER, supply pins on $PDN_PIN_LAYERS)"

if {$failures} {
    error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
