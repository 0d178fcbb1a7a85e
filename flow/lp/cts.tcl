set ::flow_corners {slow fast}
source [file dirname [info script]]/../load.tcl
set dbu [$block getDbUnitsPerMicron]

proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        }
    }
    return $area
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# early SRAM clock pins, kept off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        foreach pattern $CTS_EARLY_PINS {
            if {[string match $pattern [pin_name $iterm]]} {
                dict lappend sram_clocks $inst $iterm
            }
        }
    }
}
set root_net [[lindex [dict values $sram_clocks] 0 0] getNet]
set sram_pins [lmap iterm [concat {*}[dict values $sram_clocks]] {pin_name $iterm}]
unset_clock_latency [get_pins $sram_pins]
foreach iterm [concat {*}[dict values $sram_clocks]] {
    $iterm disconnect
}

# register tree
# Cells named by CTS_KEEP_GATES are kept as they stand while the tree is built, so that no copy of
# them takes part of the tree past the delay cells that later stages put behind them.
if {[info exists CTS_KEEP_GATES]} {
    set_dont_touch [get_cells $CTS_KEEP_GATES]
}
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW -apply_ndr none

# SRAM clocks from the root
# Each SRAM gets a buffer beside its clock pins, driven from one buffer at the clock source. Delay
# cells then move each SRAM's arrival to the planned offset from the registers' mean arrival.
set sram_buffers {}
foreach inst [dict keys $sram_clocks] {
    set iterms [dict get $sram_clocks $inst]
    foreach iterm $iterms {
        $iterm connect $root_net
    }
    set pin_box [[lindex $iterms 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set away [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -25.0 : 25.0}]
    set buffer [insert_buffer -buffer_cell $CTS_SRAM_BUFFER -net [$root_net getName] \
        -load_pins [lmap iterm $iterms {pin_name $iterm}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $away}]] \
        -buffer_name sram_clock -net_name sram_clock]
    dict set sram_buffers $inst $buffer
}
set source [lindex [$root_net getBTerms] 0]
if {$source eq ""} {
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        }
    }
}
set root_box [$source getBBox]
set x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set y [$root_box yMax]
set buffer_inputs [lmap buffer [dict values $sram_buffers] {
    get_full_name [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
}]
insert_buffer -buffer_cell $CTS_SRAM_BUFFER -net [$root_net getName] -load_pins $buffer_inputs \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 25.0}]] \
    -buffer_name sram_clock_root -net_name sram_clock_root
detailed_placement
estimate_parasitics -placement

# register tree later where the SRAMs fall short of their offset
# Leaves sized for the slower slew bring the registers' tree in earlier than the SRAMs' feed from
# the root can follow, so delay cells go ahead of the register tree until every SRAM clock leads
# the registers' mean arrival by the planned offset.
set tree_delays {}
set sram_clock [get_property [lindex [get_pins $sram_pins] 0] clocks]
for {set step 0} {$step < 8} {incr step} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $sram_clock] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}[lmap pin [get_pins $sram_pins] {get_property $pin arrival_max_rise}]]
    if {$latest - $mean <= $CTS_SRAM_OFFSET + $CTS_SRAM_TOLERANCE} {
        break
    }
    set tree_inputs {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && ![string match sram_clock_root* [[$iterm getInst] getName]]} {
            lappend tree_inputs [pin_name $iterm]
        }
    }
    set delay [insert_buffer -buffer_cell $CTS_TREE_DELAY -load_pins $tree_inputs \
        -buffer_name register_tree_delay -net_name register_tree_delay]
    lappend tree_delays [get_cells [get_full_name $delay]]
    detailed_placement
    estimate_parasitics -placement
}
if {[llength $tree_delays]} {
    set_dont_touch $tree_delays
}
puts "register tree: [llength $tree_delays] delay cells ahead of it"

# offsets against the mean arrival of the SRAMs' clock at its registers, slow corner
set arrivals {}
set sram_clock [get_property [lindex [get_pins $sram_pins] 0] clocks]
foreach pin [all_registers -clock_pins -edge_triggered -clock $sram_clock] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach inst [dict keys $sram_clocks] {
    set pin [get_pins [pin_name [lindex [dict get $sram_clocks $inst] 0]]]
    set buffer [dict get $sram_buffers $inst]
    for {set step 0} {$step < 8} {incr step} {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset >= $CTS_SRAM_OFFSET - $CTS_SRAM_TOLERANCE} {
            break
        }
        set input [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
        insert_buffer -buffer_cell $CTS_SRAM_DELAY -load_pins [get_full_name $input] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        detailed_placement
        estimate_parasitics -placement
    }
}

# clocks that share a test clock
# In scan shift every register runs on scan_clk, and the port registers of each tree must then
# lie near one mean arrival. Each clock of CTS_ALIGN gets delay cells at its tree's root until its
# registers' mean arrival comes within CTS_ALIGN_TOLERANCE of the reference clock's.
proc register_arrivals {clock_name} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock_name]] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set align_summary ""
foreach {clock_name reference} [expr {[info exists CTS_ALIGN] ? $CTS_ALIGN : {}}] {
    set target [mean [register_arrivals $reference]]

    # the tree's root buffer: walk back from a register's clock pin through the tree's buffers
    set pin [lindex [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock_name]] 0]
    set load [sta::sta_to_db_pin $pin]
    while {1} {
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            break
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
    }
    set root_input "[[$load getInst] getName]/[[$load getMTerm] getName]"

    set delays {}
    for {set step 0} {$step < 12} {incr step} {
        set arrival [mean [register_arrivals $clock_name]]
        if {$arrival >= $target - $CTS_ALIGN_TOLERANCE} {
            break
        }
        set delay [insert_buffer -buffer_cell $CTS_ALIGN_DELAY -load_pins $root_input \
            -buffer_name clock_align -net_name clock_align]
        set delay [get_cells [get_full_name $delay]]
        lappend delays $delay
        set root_input [get_full_name [get_pins -of_objects $delay -filter "direction == input"]]
        detailed_placement
        estimate_parasitics -placement
    }
    if {[llength $delays]} {
        set_dont_touch $delays
    }
    append align_summary [format "%s: %d delay cells, mean arrival %.3f ns against %.3f ns of %s\n" \
        $clock_name $step [mean [register_arrivals $clock_name]] $target $reference]
}

set offsets {}
foreach pin [sta::sort_by_full_name [get_pins $sram_pins]] {
    lappend offsets [format "%s %.3f" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $mean}]]
}
set clock_summary [format "registers %d, arrival %.3f to %.3f, mean %.3f ns\n" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
append clock_summary "SRAM offsets from the mean:\n  [join $offsets "\n  "]\n"
append clock_summary $align_summary
puts $clock_summary

# chains by clock leaf
# A chain link between registers on different leaves of the tree sees their skew at its scan
# input, and placement-ordered links are too short to cover it, so hold repair pads them. With
# SCAN_LEAF_ORDER, each chain keeps its registers and its scan_in and scan_out ends, but takes
# them leaf by leaf: the leaves in the order in which the placement walk first meets them, and
# each leaf's registers in walk order. Buffers that served only the old links are removed.
proc scan_successor {net} {
    # the register whose scan input this net reaches, directly or through buffers
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $iterm]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_successor $out]
            }
        }
    }
    return $found
}
proc scan_tail {net} {
    # the load on this net that starts the path to a scan_out port; a buffer on that path that
    # also drives functional loads stays on its register, and the path is taken off below it
    foreach bterm [$net getBTerms] {
        if {[string match "$::SCAN_OUT_PORT*" [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set below [scan_tail $out]
            if {$below eq ""} {
                continue
            }
            set loads [llength [$out getBTerms]]
            foreach load [$out getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            return [expr {$loads == 1 ? $iterm : $below}]
        }
    }
    return ""
}
if {[info exists SCAN_LEAF_ORDER] && $SCAN_LEAF_ORDER} {
    set regrouped 0
    set cross_before 0
    set cross_after 0
    foreach bterm [$block getBTerms] {
        if {![string match "$SCAN_IN_PORT*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set members {}
        set heads [scan_successor [$bterm getNet]]
        if {[llength $heads] != 1} {
            continue
        }
        set head_net [[lindex $heads 0 1] getNet]
        set net $head_net
        while {1} {
            set next [scan_successor $net]
            if {[llength $next] == 0} {
                break
            }
            if {[llength $next] > 1} {
                error "scan: [$net getName] reaches [llength $next] scan inputs"
            }
            set inst [lindex $next 0 0]
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {[llength $members] < 2} {
            continue
        }
        set tail [scan_tail $net]
        if {$tail eq ""} {
            error "scan: the chain from [$bterm getName] does not end at a scan_out port"
        }
        set leaves {}
        set previous_leaf ""
        foreach inst $members {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $inst
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr cross_before
            }
            set previous_leaf $leaf
        }
        set ordered [concat {*}[dict values $leaves]]
        incr cross_after [expr {[dict size $leaves] - 1}]
        foreach inst $members {
            [$inst findITerm SCD] disconnect
        }
        $tail disconnect
        set previous $head_net
        foreach inst $ordered {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        $tail connect $previous
        incr regrouped
    }
    # buffers left driving nothing
    set removed 1
    set buffers_removed 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
                continue
            }
            set in [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            foreach net [list $out $in] {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            incr buffers_removed
        }
    }
    puts "scan: $regrouped chains taken leaf by leaf, links between leaves $cross_before -> $cross_after, $buffers_removed buffers removed"
    detailed_placement
    estimate_parasitics -placement
}

# timing with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
set hold_area [expr {[cell_area] - $area_before_hold}]
detailed_placement
check_placement
global_connect
check_supplies

# reports
estimate_parasitics -placement
set area [cell_area]
set report [open $results/5_cts.summary.rpt w]
puts -nonewline $report $clock_summary
puts $report [format "cell area %.0f um2, hold repair %.0f um2 (%.2f%%)" $area $hold_area [expr {100.0 * $hold_area / $area}]]
foreach name $::flow_corners {
    foreach check {max min} {
        with_output_to_variable paths {
            report_checks -corner $name -path_delay $check -group_path_count 10 -sort_by_slack \
                -format full_clock_expanded -fields {slew cap fanout}
        }
        set file [open $results/5_cts.$name.$check.rpt w]
        puts $file $paths
        close $file
        regexp {(-?[0-9.]+)\s+slack} $paths match slack
        puts $report "$name $check: worst slack $slack"
    }
}
with_output_to_variable total {report_tns}
puts $report [string trim $total]
close $report
report_clock_skew > $results/5_cts.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_cts.electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage 5_cts
