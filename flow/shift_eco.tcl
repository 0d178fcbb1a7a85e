# hold in scan shift, on the routed design
# Hold repair before routing leaves the crossings between the samp_clk and core_clk trees about
# 0.2 ns short once the wires are extracted. This stage repairs them on the extracted routes and
# routes the new buffers.
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# With both corners loaded, the forwarded s_axi_aclk takes the slow corner's latency at the fast
# corner too and shows a hold miss that timing one corner at a time does not. Repair leaves it
# alone, so that it puts no buffers on the clock path.
set_false_path -hold -to [get_ports s_axi_aclk]

extract_parasitics -for_timing
report_worst_slack -min

# pins and places before the repair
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
set pins_before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}

# repair
# A level that sets ROUTED_DESIGN_REPAIR also repairs slew, load and setup on the extracted routes,
# where a net routed round a macro came out longer than its estimate.
global_route -start_incremental
if {[info exists ROUTED_DESIGN_REPAIR]} {
    repair_design
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
}

# A leaf of the clock tree whose routed wire goes round a macro can give its registers a slower edge
# than the tree was built for. A level that sets CLOCK_LEAF_SLEW gives such a leaf the next larger
# cell.
if {[info exists CLOCK_LEAF_SLEW]} {
    set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set worst 0.0
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        set index [lsearch $stronger [[$inst getMaster] getName]]
        if {$worst > $CLOCK_LEAF_SLEW && $index >= 0 && $index < [llength $stronger] - 1} {
            replace_cell [$inst getName] [lindex $stronger [expr {$index + 1}]]
            puts "clock leaf [$inst getName]: slew [format %.3f $worst] ns, now [lindex $stronger [expr {$index + 1}]]"
        }
    }
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
check_placement

# wires of nets whose pins changed or moved
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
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
global_connect
check_supplies

# routes
detailed_route -output_drc $results/6_eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER
check_antennas -report_file $results/6_eco.antenna.rpt

extract_parasitics -for_timing
foreach name $::flow_corners {
    report_checks -corner $name -path_delay min -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded > $results/6_eco.$name.min.rpt
}
report_worst_slack -max
report_worst_slack -min
save_stage 6_eco
