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

# scan twins of added registers, stitched into the nearest chains
if {[info exists ::env(SPARE_SCAN)]} {
    source $::env(SPARE_SCAN)
}

# rows and occupied spans by row, for the free area around a cluster
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set occupants {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend occupants [$box yMin] $inst
}

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
proc window_rows {x0 y0 x1 y1} {
    set found {}
    dict for {y spans} $::rows {
        if {$y >= $y0 && $y + $::row_height <= $y1} {
            lappend found $y
        }
    }
    return $found
}
proc free_area {x0 y0 x1 y1} {
    set free 0
    foreach y [window_rows $x0 $y0 $x1 $y1] {
        foreach span [dict get $::rows $y] {
            incr free [overlap $x0 $x1 {*}$span]
        }
        if {[dict exists $::occupants $y]} {
            foreach inst [dict get $::occupants $y] {
                if {[$inst isPlaced] || [$inst getPlacementStatus] eq "LOCKED" || [$inst getPlacementStatus] eq "FIRM"} {
                    set box [$inst getBBox]
                    incr free -[overlap $x0 $x1 [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return [expr {$free * double($::row_height)}]
}

# decap that gives way, nearest to the cluster first
set decap_removed {}
proc make_room {x0 y0 x1 y1 cx cy needed} {
    set decaps {}
    foreach y [window_rows $x0 $y0 $x1 $y1] {
        if {![dict exists $::occupants $y]} {
            continue
        }
        set kept {}
        foreach inst [dict get $::occupants $y] {
            set box [$inst getBBox]
            if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [overlap $x0 $x1 [$box xMin] [$box xMax]] == [$box dx]} {
                lappend decaps [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs($y - $cy)}] $inst $y]
            }
        }
    }
    foreach entry [lsort -integer -index 0 $decaps] {
        if {[free_area $x0 $y0 $x1 $y1] >= $needed} {
            break
        }
        lassign $entry distance inst y
        lappend ::decap_removed [[$inst getMaster] getName]
        dict set ::occupants $y [lsearch -all -inline -not -exact [dict get $::occupants $y] $inst]
        odb::dbInst_destroy $inst
    }
}

# clusters
# The cells start in a block of rows centred on the cluster's site. Where the rows there hold
# less than the needed free area, decap in the block gives way, and the block grows a row above
# and below while it is still short.
set cluster_width [expr {int(32.0 * $dbu)}]
set free_factor 1.25
set tie_count 0
set cluster_cells {}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
foreach cluster $spare_clusters {
    lassign $cluster name kind site_x site_y
    set cx [expr {int($site_x * $dbu)}]
    set cy [expr {int($site_y * $dbu)}]
    set cells {}
    set area 0.0
    set inputs {lo {} hi {}}
    foreach {role master count tie} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_inst $master $prefix${name}_$role$index]
            $inst setDoNotTouch 1
            lappend cells $inst
            set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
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
            $inst setDoNotTouch 1
            lappend cells $inst
            set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
            set net [odb::dbNet_create $block $prefix${name}_$tie$index]
            $net setDoNotTouch 1
            [$inst findITerm [expr {$tie eq "lo" ? "L_LO" : "L_HI"}]] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
                $iterm connect $net
            }
            incr tie_count
        }
    }

    # room for the block of rows
    set rows_needed [expr {int(ceil($area / ($cluster_width * double($row_height))))}]
    set half_rows [expr {($rows_needed + 1) / 2}]
    set base_y [expr {$cy - ($cy - $first_row) % $row_height}]
    for {set grow 0} {$grow < 4} {incr grow} {
        set x0 [expr {$cx - $cluster_width / 2}]
        set x1 [expr {$cx + $cluster_width / 2}]
        set y0 [expr {$base_y - ($half_rows + $grow) * $row_height}]
        set y1 [expr {$base_y + ($half_rows + $grow + 1) * $row_height}]
        make_room $x0 $y0 $x1 $y1 $cx $cy [expr {$free_factor * $area}]
        if {[free_area $x0 $y0 $x1 $y1] >= $free_factor * $area} {
            break
        }
    }

    # start places, row by row from the site outwards
    set x $x0
    set row_offsets [list 0]
    for {set index 1} {$index <= $half_rows + $grow} {incr index} {
        lappend row_offsets $index -$index
    }
    set row_index 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x1} {
            set x $x0
            incr row_index
        }
        set y [expr {$base_y + [lindex $row_offsets [expr {$row_index % [llength $row_offsets]}]] * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    dict set cluster_cells $name $cells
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
foreach cluster $spare_clusters {
    lassign $cluster name kind site_x site_y
    set spread 0.0
    foreach inst [dict get $cluster_cells $name] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $site_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $site_y)}]
        set spread [expr {max($spread, $distance)}]
    }
    set widest [expr {max($widest, $spread)}]
}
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
