# functional ECO on the released top's routed database
# The patched netlist's fan-in cones of the changed registers come from eco_cones.py. The released
# layout has no spare cells, so the cones are new cells in free sites, routed on every layer.
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $::env(ECO_CONES)
set db [ord::get_db]
set prefix eco1_

# the forwarded s_axi_aclk, as in the scan shift hold stage
set_false_path -hold -to [get_ports s_axi_aclk]

# names without the database's escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "eco: no instance $name in the released layout"
    }
    return [dict get $::instances $name]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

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
puts "eco: $fill_removed fill cells removed"
set pins_before [net_pins]
global_route -start_incremental

# new nets and cells of the cones
set new_nets {}
# brackets in names are escaped, as in the rest of the database, so that no name reads as a bus
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block [escaped $name]]
        if {$net eq "NULL"} {
            error "eco: net $name exists already"
        }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}
# A cone input takes its released net through buffers of its own, each with up to max_fanout
# loads, so that the released net gains one load a buffer. The buffer is fed from the released
# net or from a net of its buffer tree that has a load to spare.
set max_fanout 8
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && $inst ni $::added} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[buffer_tree [$output getNet]]
                }
            }
        }
    }
    return $nets
}
set taps {}
proc tap_net {name pin} {
    set key "$name/$pin"
    if {[dict exists $::taps $key]} {
        set net [dict get $::taps $key]
        if {[loads $net] < $::max_fanout} {
            return $net
        }
    }
    set source {}
    foreach net [buffer_tree [pin_net [find_inst $name] $pin]] {
        if {[loads $net] < $::max_fanout} {
            set source $net
            break
        }
    }
    if {$source eq ""} {
        error "eco: no net of the buffer tree of $key has a load to spare"
    }
    set index [dict size $::new_nets]
    set buffer [new_inst sg13g2_buf_1 $::prefix[format b%d $index]]
    set net [new_net $::prefix[format t%d $index]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    dict set ::taps $key $net
    return $net
}
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {return [new_net $name]}
        old {return [tap_net $name $pin]}
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            return [$bterm getNet]
        }
    }
    error "eco: unknown reference $reference"
}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    lappend ::added $inst
    return $inst
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master outputs inputs
    set inst [new_inst $master $name]
    foreach output $outputs {
        lassign $output pin net
        [$inst findITerm $pin] connect [new_net $net]
    }
    foreach input $inputs {
        lassign $input pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# the changed registers' data pins, and the old cones left behind
set released_nets {}
foreach register $eco_changed_registers {
    lassign $register name reference
    set iterm [[find_inst $name] findITerm D]
    lappend released_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}

set added_registers {}
foreach register $eco_added_registers {
    lassign $register name master q_net data clock_peers reset_peers
    set inst [new_inst $master $name]
    [$inst findITerm Q] connect [new_net $q_net]
    [$inst findITerm D] connect [reference_net $data]
    lappend added_registers $inst $clock_peers $reset_peers
}

# sweep of the logic that fed the changed registers and now feeds nothing
set removed {}
set pending [lmap net $released_nets {$net getName}]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [loads $net]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match "*df*" [$master getName]]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && ([loads [$iterm getNet]] || [llength [[$iterm getNet] getBTerms]])} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# places: new cells start at the centre of what they connect to, every other cell is locked
set placed_new {}
foreach pass {1 2 3} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B} || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && ([$neighbour isPlaced] || $neighbour in $placed_new)} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            if {$inst ni $placed_new} {
                lappend placed_new $inst
            }
        }
    }
}
if {[llength $placed_new] != [llength $added]} {
    error "eco: [expr {[llength $added] - [llength $placed_new]}] new cells have no placed neighbour"
}
# Only cells that the released layout lacks may move.
proc place_new {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::status_before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::status_before $name]} {
            $inst setPlacementStatus [dict get $::status_before $name]
        }
    }
}
place_new
check_placement

# cells that moved, which must be none
proc check_moved {} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::places_before $name] && [dict get $::places_before $name] ne [$inst getLocation]} {
            puts "eco: moved $name"
            incr moved
        }
    }
    if {$moved} {
        error "eco: $moved released cells moved"
    }
    return $moved
}
check_moved
# added registers, once placed, on the nearest clock leaf and reset net of their peers that has a
# load to spare
proc nearest_net {peers pin inst} {
    lassign [$inst getLocation] x0 y0
    set best {}
    set best_distance {}
    foreach peer $peers {
        set net [pin_net [find_inst $peer] $pin]
        if {[loads $net] >= $::max_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: every $pin net of the peers has $::max_fanout loads"
    }
    return $best
}
foreach {inst clock_peers reset_peers} $added_registers {
    [$inst findITerm CLK] connect [nearest_net $clock_peers CLK $inst]
    [$inst findITerm RESET_B] connect [nearest_net $reset_peers RESET_B $inst]
}
global_connect
check_supplies

# wires of nets whose pins changed
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name pins} $pins_before {
    if {[$block findNet $name] eq "NULL"} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# routes, with antenna repair of the new wires
proc route {stage} {
    detailed_route -output_drc $::results/$stage.drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
        -top_routing_layer $::MAX_ROUTING_LAYER
}
route eco_route
foreach round {1 2 3} {
    set violations [check_antennas -report_file $results/eco_antenna_$round.rpt]
    puts "eco: antenna round $round, [expr {$violations ? $violations : 0}] nets"
    if {!$violations} {
        break
    }
    global_route -start_incremental
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    place_new
    check_placement
    global_route -end_incremental
    global_connect
    route eco_route_$round
}

# timing of the touched paths
# Every cell outside the cones kept its place, so only paths into the changed and added registers
# and out of the cones' inputs can have moved. Repair runs only where one of them misses.
extract_parasitics -for_timing
set endpoints {}
foreach register [concat $eco_changed_registers $eco_added_registers] {
    lappend endpoints [get_pins -of_objects [get_cells [lindex $register 0]] -filter "lib_pin_name == D"]
}
set worst_setup [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_min}]]
foreach name $::flow_corners {
    report_checks -corner $name -path_delay min_max -to $endpoints -group_path_count 60 -endpoint_path_count 1 \
        -format full_clock_expanded > $results/eco_touched.$name.rpt
}
puts "eco: touched endpoints, worst setup [format %.3f $worst_setup], worst hold [format %.3f $worst_hold]"
if {$worst_setup < 0 || $worst_hold < 0} {
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin 0 -skip_pin_swap -skip_gate_cloning
    place_new
    check_placement
    global_route -end_incremental
    route eco_repair
    extract_parasitics -for_timing
    puts "eco: after repair, worst setup [format %.3f [sta::worst_slack -max]], worst hold [format %.3f [sta::worst_slack -min]]"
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
drt::check_drc -output_file $results/eco_final.drc.rpt
check_antennas -report_file $results/eco_final.antenna.rpt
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
set eco_figures [open $results/eco_figures.txt w]
puts $eco_figures "cells_added [llength $added]"
puts $eco_figures "cells_removed [llength $removed]"
puts $eco_figures "cells_moved $moved"
puts $eco_figures "nets_rerouted $rerouted"
puts $eco_figures "fill_removed $fill_removed"
close $eco_figures
set eco_removed [open $results/eco_removed.txt w]
puts $eco_removed [join $removed \n]
close $eco_removed
foreach name $::flow_corners {
    foreach check {max min} {
        report_checks -corner $name -path_delay $check -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} > $results/eco_final.$name.$check.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_final.electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
