set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set signoff_run $::env(SIGNOFF_RUN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set missing 0
set failures 0
set_thread_count $::env(FLOW_THREADS)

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

# the routed database, or the latest stage while the level is not routed yet
set stage ""
foreach name {7_final 6_route 5_cts} {
    if {[file exists $results/$name.odb]} {
        set stage $name
        break
    }
}
if {$stage eq ""} {
    puts "missing: $results/5_cts.odb or a later stage"
    exit 1
}
if {$stage ne "7_final"} {
    puts "missing: $results/7_final.odb, figures below are from $stage"
    incr missing
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
    return [expr {[$box dx] * double([$box dy]) / ($::dbu * $::dbu)}]
}

proc verdict {passed} {
    if {$passed} {
        return ""
    }
    incr ::failures
    return FAIL
}

puts "$level at $stage"
puts [format "%-14s %9s %7s  %s" figure value limit detail]

# hold buffers
# Every cell that the flow inserts to fix hold is counted: hold repair names its buffers and
# delay cells hold<N> in every stage, ECO included, the delay cells ahead of partition pins are
# named partition_delay<N>, and those behind output port buffers port_delay<N>. The delay cells
# of the scheduled SRAM offsets and of the samp_clk alignment belong to the clock tree and are not
# counted.
set hold_patterns {^hold[0-9]+$ ^partition_delay[0-9]*$ ^port_delay[0-9]*$}
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells [dict create]
set physical_area 0.0
set placed_cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [area [$inst getBBox]]
    if {[$master isFiller]} {
        set physical_area [expr {$physical_area + $size}]
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    # spare clusters count toward utilization and stay out of the hold share
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $size}]
        incr spare_cells
        continue
    }
    set cell_area [expr {$cell_area + $size}]
    incr placed_cells
    foreach pattern $hold_patterns {
        if {[regexp $pattern [$inst getName]]} {
            set hold_area [expr {$hold_area + $size}]
            dict incr hold_cells $pattern
            break
        }
    }
}
set counted [join [lmap pattern $hold_patterns {
    format "%d %s" [expr {[dict exists $hold_cells $pattern] ? [dict get $hold_cells $pattern] : 0}] \
        [string map {^ "" $ "" {[0-9]+} <N> {[0-9]*} <N>} $pattern]
}] ", "]
puts [format "%-14s %9d %7s  standard cells of this level, spares, decap and fill aside" "placed cells" $placed_cells -]
puts [format "%-14s %9d %7s  %.0f um2 of spare clusters" "spare cells" $spare_cells - $spare_area]
set hold_limit 8.0
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-14s %8.2f%% %6.1f%%  %s, %.0f of %.0f um2 of standard cells %s" "hold buffers" \
    $share $hold_limit $counted $hold_area $cell_area [verdict [expr {$share < $hold_limit}]]]

# utilization of a partition
# Decap and fill cells are physical only and do not count.
if {$level eq "trk_group"} {
    set utilization_limit 52.0
    set core_area [area [$block getCoreArea]]
    set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
    puts [format "%-14s %8.2f%% %6.1f%%  %.0f um2 of cells, %.0f um2 of spares and %.0f um2 of macros in %.0f um2, %.0f um2 of decap and fill aside %s" \
        utilization $utilization $utilization_limit $cell_area $spare_area $macro_area $core_area $physical_area \
        [verdict [expr {$utilization <= $utilization_limit}]]]
}

# channels between neighbouring partitions
# A gap that holds a macro is the centre column and no channel.
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "trk_group"} {
        lappend partitions [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    } else {
        lappend macros [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
if {$level eq "madoc_trk"} {
    set channel_limit 30.0
    set partitions [lsort -integer -index 1 $partitions]
    if {[llength $partitions] != 4} {
        puts "missing: [llength $partitions] partitions placed, 4 planned"
        incr missing
    }
    set channels 0
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
        set left [lindex $west 2]
        set right [lindex $east 1]
        set inside [lsearch -all -inline -not [lmap macro $macros {
            expr {[lindex $macro 1] >= $left && [lindex $macro 2] <= $right}
        }] 0]
        if {[llength $inside]} continue
        set width [expr {($right - $left) / double($dbu)}]
        incr channels
        puts [format "%-14s %7.2fum %5.1fum  %s to %s %s" channel $width $channel_limit [lindex $west 0] \
            [lindex $east 0] [verdict [expr {$width <= $channel_limit}]]]
    }
    if {!$channels} {
        puts "missing: no channel between partitions"
        incr missing
    }
}

# static IR drop from the sign-off run
set ir_limit 1.5
set report $signoff_run/report.json
if {![file exists $report]} {
    puts "missing: $report"
    incr missing
} elseif {![regexp {"ir_drop_pct":\s*(-?[0-9.eE+-]+)} [read [open $report]] match ir_drop]} {
    puts "missing: ir_drop_pct in $report"
    incr missing
} else {
    puts [format "%-14s %8.3f%% %6.1f%%  worst rail, %s %s" "IR drop" $ir_drop $ir_limit $report \
        [verdict [expr {$ir_drop <= $ir_limit}]]]
}

if {$failures || $missing} {
    puts "FAIL level targets of $level: $failures misses, $missing inputs missing"
    exit 1
}
puts "PASS level targets of $level"
