source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../scan_rules.tcl
set dbu [$block getDbUnitsPerMicron]

# loads of a net: its input pins and its ports
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName].[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# band
# The band under the partitions is kept free of cells for the first placement, which places the
# top's own logic in the centre column and the pocket. The blockages are lifted before the port
# buffers and the timing-driven placement, which then put stations and repeaters in the band.
set band_blockages {}
if {[info exists COLUMNS]} {
    set core [$block getCoreArea]
    set band_top [expr {[$core yMin] + round($BAND_HEIGHT * $dbu)}]
    set regions [[odb::dbStringProperty_find $block flow_regions] getValue]
    set pocket_right [expr {round([lindex [dict get $regions pocket] 1] * $dbu)}]
    lassign [dict get $regions centre] centre_left centre_right
    lappend band_blockages [odb::dbBlockage_create $block $pocket_right [$core yMin] [expr {round($centre_left * $dbu)}] $band_top]
    lappend band_blockages [odb::dbBlockage_create $block [expr {round($centre_right * $dbu)}] [$core yMin] [$core xMax] $band_top]
}

# synthesis buffers
# Synthesis buffers high-fanout nets before any cell has a place. They are removed, and repair
# buffers the nets again at the final places.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend synthesis_buffers [$inst getName]
    }
}
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}
puts "removed [llength $synthesis_buffers] synthesis buffers"

# first placement, for the chain order
global_placement -density $PLACE_DENSITY

# scan chains
# Each clock domain of SCAN_DOMAINS gets its own chains, so no chain crosses between
# asynchronous clocks. A domain's flops are dealt into vertical strips of equal count, one
# chain each, and every strip is walked in bands of rows, turning at each band. A chain's last
# flop drives its scan_out port, which the RTL ties low until stitching.
set unstitched {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
        dict set unstitched [$inst getName] $inst
    }
}
set band [expr {int($SCAN_BAND_HEIGHT * $dbu)}]
set port_index $SCAN_FIRST_CHAIN
set chain_members {}
foreach domain $SCAN_DOMAINS {
    lassign $domain clocks chains
    set flops {}
    foreach register [all_registers -clock $clocks -cells] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {[dict exists $unstitched $name]} {
            set inst [dict get $unstitched $name]
            dict unset unstitched $name
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * [llength $flops] / $chains}]
        set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
        set ordered {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 2 $ordered]

        set head [$block findBTerm "$SCAN_IN_PORT\[$port_index\]"]
        set previous [$head getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$SCAN_IN_PORT\[$port_index\]"]
            $head connect $previous
        }
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q]]
        }

        set tail [$block findBTerm "$SCAN_OUT_PORT\[$port_index\]"]
        set tied [$tail getNet]
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_tielo"} {
                    odb::dbInst_destroy $driver
                }
            }
            $tail disconnect
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $tail connect $previous
        dict lappend chain_members $domain $port_index [lmap flop $ordered {lindex $flop 0}]
        puts "scan: chain $port_index holds [llength $ordered] flops of $clocks"
        incr port_index
    }
}
if {[dict size $unstitched]} {
    error "[dict size $unstitched] scan flops belong to no scan domain, such as [lindex [dict keys $unstitched] 0]"
}

foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
}

# port buffers
buffer_ports -inputs -outputs

# buffer_ports passes over some inputs with a single load, so those get one by hand, kept
# through later repair
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [[$bterm getNet] getName] -buffer_name port_buffer]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
}

# delay cells behind output port buffers
if {[info exists PORT_DELAYS]} {
    foreach {port delay_cell} $PORT_DELAYS {
        set net [[$block findBTerm $port] getNet]
        set delay [insert_buffer -buffer_cell $delay_cell -net [$net getName] -buffer_name port_delay -net_name port_delay]
        set_dont_touch $delay
        puts "delay cell ahead of port $port"
    }
}

# delay cells ahead of partition pins
# A partition's Liberty view reads hold at some of its pins better than flat timing of both
# levels does, and pins fed straight from a port with no minimum delay then fail hold there.
if {[info exists PARTITION_PIN_DELAYS]} {
    lassign $PARTITION_PIN_DELAYS pattern delay_cell
    set delays {}
    foreach pin [get_pins $pattern] {
        lappend delays [insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] \
            -buffer_name partition_delay -net_name partition_delay]
    }
    set_dont_touch [get_cells [lmap delay $delays {get_full_name $delay}]]
    puts "delay cells ahead of [llength $delays] partition pins"
}

# placement with the chains
# Timing-driven placement weights nets by slack but leaves the netlist alone, so that no buffer is
# put in at a place that later moves.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# chains at the final places
# Timing-driven placement moves registers after the chains were first ordered, which left links of
# up to 1,461 um in release 1.0's partition. Each domain's registers are dealt into strips again and
# walked in bands at their final places, and each chain keeps its scan_in and scan_out ends.
# Buffers that repair put on the old links are removed with them.
set link_buffers {}
foreach {domain ports} $chain_members {
    set ends {}
    set flops {}
    foreach {port_index members} $ports {
        set head_net [[[lindex $members 0] findITerm SCD] getNet]
        set last [lindex $members end]
        set tail_port [$block findBTerm "$SCAN_OUT_PORT\[$port_index\]"]
        # The chain's end is the load nearest to the last register on the path to the port that
        # serves the port alone. A buffer that also drives functional loads stays on its register,
        # and the path is taken off it below that buffer.
        set tail_load $tail_port
        set port_driver [[$tail_port getNet] getFirstOutput]
        while {$port_driver ne "NULL" && [string match "sg13g2_buf_*" [[[$port_driver getInst] getMaster] getName]]
               && [sinks [$port_driver getNet]] == 1} {
            set tail_load [[$port_driver getInst] findITerm A]
            set port_driver [[$tail_load getNet] getFirstOutput]
        }
        # Repair may have put a buffer or a pair of inverters on the way.
        set source [$tail_load getNet]
        while {[$source getName] ne [[[$last findITerm Q] getNet] getName]} {
            set driver [$source getFirstOutput]
            set inner "NULL"
            if {$driver ne "NULL" && [string match "sg13g2_inv_*" [[[$driver getInst] getMaster] getName]]} {
                set inner [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
                set source [[[$driver getInst] findITerm A] getNet]
            } elseif {$inner ne "NULL" && [string match "sg13g2_inv_*" [[[$inner getInst] getMaster] getName]]} {
                set source [[[$inner getInst] findITerm A] getNet]
            } else {
                error "chain $port_index: scan_out is not on its last register"
            }
        }
        lappend ends [list $port_index $head_net $tail_load]
        foreach inst $members {
            set scan_in [$inst findITerm SCD]
            set driver [[$scan_in getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
                dict set link_buffers [[$driver getInst] getName] [$driver getInst]
            }
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    foreach flop $flops {
        [[lindex $flop 0] findITerm SCD] disconnect
    }
    set flops [lsort -integer -index 1 $flops]
    set chains [llength $ends]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [lindex $ends $chain] port_index head_net tail_load
        set first [expr {$chain * [llength $flops] / $chains}]
        set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
        set ordered {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 2 $ordered]
        set previous $head_net
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q]]
        }
        $tail_load disconnect
        $tail_load connect $previous
    }
}
set removed 0
while {[dict size $link_buffers]} {
    set left {}
    foreach name [dict keys $link_buffers] {
        set inst [dict get $link_buffers $name]
        set output_net [[$inst findITerm X] getNet]
        if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]])} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        foreach net [list $output_net $input_net] {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
        if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
            dict set left [[$driver getInst] getName] [$driver getInst]
        }
    }
    set link_buffers $left
}
puts "scan: chains walked again at the final places, $removed link buffers removed"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
check_supplies

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $results/4_place.paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $results/4_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_place.electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# open ends
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "timing setup is incomplete"
}

# supplies reach the placed cells
check_power_grid -net VDD -error_file $results/4_place.VDD.rpt
check_power_grid -net VSS -error_file $results/4_place.VSS.rpt

save_stage 4_place
write_verilog $results/4_place.v
