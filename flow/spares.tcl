# spare clusters on a level's routed layout (release 1.2)
# Every released cell stays where it is. Fill is taken out, the clusters go into free sites, decap
# gives way only where a cluster would not fit, and the tie nets and any touched nets are routed.
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $::env(SPARE_CLUSTERS)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix spare_

# the forwarded s_axi_aclk, as in the scan shift hold stage
if {[llength [get_ports -quiet s_axi_aclk]]} {
    set_false_path -hold -to [get_ports s_axi_aclk]
}

# cluster mix: role, cell, count and the tie that holds its inputs
# Inputs sit on tielo, so that a spare flop is held in reset with its clock low, except those of
# the NAND gates, which give the cluster's tiehi a few loads and a constant 1 to lift.
set spare_mix {
    dff  sg13g2_sdfrbpq_1 2 lo
    buf  sg13g2_buf_8     1 lo
    mux  sg13g2_mux2_1    1 lo
    xor  sg13g2_xor2_1    1 lo
    aoi  sg13g2_a21oi_2   1 lo
    oai  sg13g2_o21ai_1   1 lo
    nand sg13g2_nand2_2   2 hi
    nor  sg13g2_nor2_2    2 lo
    inv  sg13g2_inv_2     2 lo
}
set tie_loads 7

# pins and places before the change
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set status_before {}
set places_before {}
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    dict set places_before [$inst getName] [$inst getLocation]
}

# fill out, decap kept
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $FILL_CELLS} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "spares: $fill_removed fill cells removed"
set pins_before [net_pins]
global_route -start_incremental

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "spares: instance $name exists already"
    }
    lappend ::added $inst
    return $inst
}
set added {}

# rows and the spans that cells take in them
# A new cell goes into the nearest gap of a row near its place. Decap can give way to it, at a
# cost of a few microns, so that a cluster stays compact where the rows are full.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set decap_removed {}
set decap_cost [expr {int(10.0 * $dbu)}]
set search_rows 6
set search_width [expr {int(80.0 * $dbu)}]

# gaps of a row segment around x, with decap counted as taken or as free
proc gaps {y segment_x0 segment_x1 x0 x1 soft} {
    set taken {}
    if {[dict exists $::spans $y]} {
        foreach span [dict get $::spans $y] {
            lassign $span left right inst
            if {$right <= $x0 || $left >= $x1 || $right <= $segment_x0 || $left >= $segment_x1} {
                continue
            }
            if {$soft && [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
                continue
            }
            lappend taken [list $left $right]
        }
    }
    set found {}
    set start [expr {max($x0, $segment_x0)}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $start} {
            lappend found [list $start $left]
        }
        set start [expr {max($start, $right)}]
    }
    set end [expr {min($x1, $segment_x1)}]
    if {$end > $start} {
        lappend found [list $start $end]
    }
    return $found
}

# the nearest place for a cell of a given width to a point, as {cost x y orient soft}
proc nearest_place {width cx cy} {
    set best {}
    set base [expr {$::first_row + (($cy - $::first_row) / $::row_height) * $::row_height}]
    for {set step 0} {$step <= 2 * $::search_rows} {incr step} {
        set y [expr {$base + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $::row_height}]
        if {![dict exists $::rows $y]} {
            continue
        }
        set dy [expr {abs($y + $::row_height / 2 - $cy)}]
        foreach segment [dict get $::rows $y] {
            lassign $segment segment_x0 segment_x1 orient
            foreach soft {0 1} {
                foreach gap [gaps $y $segment_x0 $segment_x1 [expr {$cx - $::search_width}] [expr {$cx + $::search_width}] $soft] {
                    lassign $gap left right
                    set left [expr {$segment_x0 + (($left - $segment_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
                    if {$left + $width > $right} {
                        continue
                    }
                    set x [expr {$cx - $width / 2}]
                    set x [expr {$segment_x0 + (($x - $segment_x0) / $::site_width) * $::site_width}]
                    set x [expr {min(max($x, $left), $right - $width)}]
                    set x [expr {$segment_x0 + (($x - $segment_x0) / $::site_width) * $::site_width}]
                    if {$x < $left} {
                        continue
                    }
                    set cost [expr {abs($x + $width / 2 - $cx) + $dy + $soft * $::decap_cost}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient $soft]
                    }
                }
            }
        }
    }
    return $best
}

# a new cell at its nearest place, with the decap under it removed
proc place_cell {inst cx cy} {
    set width [[$inst getMaster] getWidth]
    set place [nearest_place $width $cx $cy]
    if {$place eq ""} {
        set ::search_rows [expr {4 * $::search_rows}]
        set ::search_width [expr {4 * $::search_width}]
        set place [nearest_place $width $cx $cy]
        set ::search_rows [expr {$::search_rows / 4}]
        set ::search_width [expr {$::search_width / 4}]
        puts "spares: [$inst getName] placed beyond $::search_rows rows or [expr {$::search_width / $::dbu}] um"
    }
    if {$place eq ""} {
        error "spares: no place for [$inst getName] within [expr {4 * $::search_rows}] rows"
    }
    lassign $place cost x y orient soft
    set kept {}
    foreach span [expr {[dict exists $::spans $y] ? [dict get $::spans $y] : {}}] {
        lassign $span left right other
        if {$right > $x && $left < $x + $width} {
            if {![string match sg13g2_decap_* [[$other getMaster] getName]]} {
                error "spares: [$inst getName] overlaps [$other getName]"
            }
            lappend ::decap_removed [[$other getMaster] getName]
            odb::dbInst_destroy $other
            continue
        }
        lappend kept $span
    }
    lappend kept [list $x [expr {$x + $width}] $inst]
    dict set ::spans $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]

# scan twins of added registers, stitched into the nearest chains
if {[info exists ::env(SPARE_SCAN)]} {
    source $::env(SPARE_SCAN)
}

# clusters
# The largest cells are placed first, each as near to the cluster's site as a gap allows.
set tie_count 0
set cluster_cells {}
set cluster_decap {}
foreach cluster $spare_clusters {
    lassign $cluster name kind site_x site_y
    set cells {}
    set inputs {lo {} hi {}}
    foreach {role master count tie} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_inst $master $prefix${name}_$role$index]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict lappend inputs $tie $iterm
                }
            }
        }
    }

    # ties of the cluster, each with at most tie_loads inputs
    foreach tie {lo hi} {
        set pins [dict get $inputs $tie]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
            set index [expr {$first / $tie_loads}]
            set inst [new_inst sg13g2_tie$tie $prefix${name}_tie$tie$index]
            lappend cells $inst
            set net [odb::dbNet_create $block $prefix${name}_$tie$index]
            [$inst findITerm [expr {$tie eq "lo" ? "L_LO" : "L_HI"}]] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr tie_count
        }
    }

    set decap_before [llength $decap_removed]
    foreach inst $cells {
        place_cell $inst [expr {int($site_x * $dbu)}] [expr {int($site_y * $dbu)}]
        $inst setDoNotTouch 1
    }
    dict set cluster_cells $name $cells
    dict set cluster_decap $name [expr {[llength $decap_removed] - $decap_before}]
}
puts "spares: [llength $spare_clusters] clusters, [llength $added] cells added, $tie_count tie nets, [llength $decap_removed] decap cells removed"

# Only cells that the released layout lacks, and the added registers' scan twins, may move.
proc place_new {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::status_before $name] || $inst in $::added} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::status_before $name] && $inst ni $::added} {
            $inst setPlacementStatus [dict get $::status_before $name]
        }
    }
}
place_new
check_placement

# released cells that moved, which must be none
proc check_moved {} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::places_before $name] && [dict get $::places_before $name] ne [$inst getLocation]
            && $inst ni $::added} {
            puts "spares: moved $name"
            incr moved
        }
    }
    if {$moved} {
        error "spares: $moved released cells moved"
    }
    return $moved
}
check_moved

# spread of each cluster from its site
set widest 0.0
set spreads {}
foreach cluster $spare_clusters {
    lassign $cluster name kind site_x site_y
    set spread 0.0
    foreach inst [dict get $cluster_cells $name] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $site_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $site_y)}]
        set spread [expr {max($spread, $distance)}]
    }
    set widest [expr {max($widest, $spread)}]
    lappend spreads [format "%s %s %.2f %.2f %.1f %d" $name $kind $site_x $site_y $spread [dict get $cluster_decap $name]]
}
set spread_file [open $results/spares_clusters.txt w]
puts $spread_file [join $spreads \n]
close $spread_file
puts [format "spares: widest cluster reaches %.1f um from its site" $widest]
global_connect
check_supplies

# wires of nets whose pins changed
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spares: [dict size $touched] nets routed again"
global_route -end_incremental

# routes, with antenna repair of the new wires
proc route {stage} {
    detailed_route -output_drc $::results/$stage.drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
        -top_routing_layer $::MAX_ROUTING_LAYER
}
route spares_route
foreach round {1 2 3} {
    set violations [check_antennas -report_file $results/spares_antenna_$round.rpt]
    puts "spares: antenna round $round, [expr {$violations ? $violations : 0}] nets"
    if {!$violations} {
        break
    }
    global_route -start_incremental
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    place_new
    check_placement
    global_route -end_incremental
    global_connect
    route spares_route_$round
}

# timing
# Only the stitched scan paths and nets beside the new wires can have changed. Repair runs only
# where the level misses.
extract_parasitics -for_timing
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts "spares: worst setup [format %.3f $worst_setup], worst hold [format %.3f $worst_hold]"
if {$worst_setup < 0 || $worst_hold < 0} {
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin 0 -skip_pin_swap -skip_gate_cloning
    place_new
    check_placement
    global_route -end_incremental
    route spares_repair
    extract_parasitics -for_timing
    puts "spares: after repair, worst setup [format %.3f [sta::worst_slack -max]], worst hold [format %.3f [sta::worst_slack -min]]"
}

# fill and the routed layout
set moved [check_moved]
filler_placement $FILL_CELLS
check_placement
global_connect
check_supplies
set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults"
}
drt::check_drc -output_file $results/spares_final.drc.rpt
check_antennas -report_file $results/spares_final.antenna.rpt
save_stage 7_final
file mkdir $results/final
write_db $results/final/$level.odb
write_def $results/final/$level.def
write_verilog $results/final/$level.v
write_verilog -include_pwr_gnd -remove_cells $FILL_CELLS $results/final/$level.pg.v

# figures
set rerouted 0
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        incr rerouted
    }
}
set decap_pf 0.0
foreach master $decap_removed {
    set decap_pf [expr {$decap_pf + [dict get $DECAP_CELLS $master]}]
}
set figures [open $results/spares_figures.txt w]
puts $figures "clusters [llength $spare_clusters]"
puts $figures "cells_added [llength $added]"
puts $figures "cells_removed [llength $decap_removed]"
puts $figures "cells_moved $moved"
puts $figures "nets_rerouted $rerouted"
puts $figures "fill_removed $fill_removed"
puts $figures "decap_removed [llength $decap_removed]"
puts $figures [format "decap_removed_pf %.3f" $decap_pf]
puts $figures [format "widest_cluster_um %.1f" $widest]
close $figures
foreach name $::flow_corners {
    foreach check {max min} {
        report_checks -corner $name -path_delay $check -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} > $results/spares_final.$name.$check.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/spares_final.electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area
