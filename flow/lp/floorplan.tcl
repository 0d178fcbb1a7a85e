source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/../scan_rules.tcl
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# area, with scan flops counted as they will be placed
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        set macro_width [expr {max($macro_width, [microns [$master getWidth]])}]
    } elseif {[$master isBlock]} {
        dict set partitions [$inst getName] $inst
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
foreach inst [scan_candidates $block] {
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set cell_area [expr {$cell_area + [master_area $twin] - [master_area [$inst getMaster]]}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %d partitions" $cell_area $macro_area [dict size $partitions]]

# die and core
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $MACRO_PLACE_HALO halo_x halo_y
set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]

# The outline was frozen with the RTL. The core is what the margins leave of it, and it must
# hold whole sites and rows.
lassign $DIE_AREA die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "die $DIE_AREA leaves a core of $core_width x $core_height um, off the $site_width x $row_height um site grid"
    }
}
set needed_area [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
if {[info exists COLUMNS]} {
    # The top is a row of columns, west to east, and the fill column takes what the others leave.
    set fixed_width 0.0
    foreach column $COLUMNS {
        lassign $column name width
        if {$width eq "partition"} {
            set master [[dict get $partitions $name] getMaster]
            set width [microns [$master getWidth]]
            if {[microns [$master getHeight]] + $BAND_HEIGHT > $core_height} {
                error "partition $name and the band do not fit the core height of $core_height um"
            }
        }
        if {$width ne "fill"} {
            set fixed_width [expr {$fixed_width + $width}]
        }
    }
    set fill_width [expr {$core_width - $fixed_width}]
    lassign $POCKET pocket_width pocket_height
    set fill_needed [expr {($needed_area - $pocket_width * $pocket_height) / $core_height}]
    puts [format "floorplan: centre column %.2f um wide, %.2f um needed at %s%%" $fill_width $fill_needed $CORE_UTILIZATION]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set partition_area 0.0
foreach inst [dict values $partitions] {
    set partition_area [expr {$partition_area + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%% outside partitions" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $partition_area)}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# regions, kept in the database for the floorplan check
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set regions [dict create core [list $core_left $core_right]]
if {[info exists COLUMNS]} {
    set x $core_left
    foreach column $COLUMNS {
        lassign $column name width
        if {$width eq "partition"} {
            set inst [dict get $partitions $name]
            set width [microns [[$inst getMaster] getWidth]]
            $inst setOrient R0
            $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_bottom + $BAND_HEIGHT) * $dbu)}]
            $inst setPlacementStatus FIRM
            puts [format "floorplan: %s at %.2f %.2f R0" $name $x [expr {$core_bottom + $BAND_HEIGHT}]]
        } elseif {$width eq "fill"} {
            set width $fill_width
        }
        dict set regions $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }

    # nothing above the pocket
    odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round(($core_bottom + $pocket_height) * $dbu)}] \
        [expr {round(($core_left + $pocket_width) * $dbu)}] [expr {round($core_top * $dbu)}]
}
odb::dbStringProperty_create $block flow_regions $regions

# macros, centred in their region and stacked inward from their edge
set placed_macros {}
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
        error "macro rule $pattern finds [llength $found] instances of $master_name"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    lassign [dict get $regions $region] left right
    set x [expr {$core_left + round(($left + $right - $width) / 2 / $site_width - $core_left / $site_width) * $site_width}]
    set depth [expr {[dict exists $stack_depth $region,$edge] ? [dict get $stack_depth $region,$edge] : 0.0}]
    set y [expr {$edge eq "north" ? $core_top - $depth - $height : $core_bottom + $depth}]
    dict set stack_depth $region,$edge [expr {$depth + $height + $MACRO_STACK_CHANNEL}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placed_macros $pattern $inst
    puts [format "floorplan: %s %s at %.2f %.2f %s" [$inst getName] $master_name $x $y $orientation]
}

# macro checks
set faults {}
set macros [concat [dict values $placed_macros] [dict values $partitions]]
foreach inst $macros {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
}

# keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins by interface and edge
# Stretches of an edge that a macro sits on are closed to pins.
set corner_gap 10
set closed {}
foreach inst [dict values $placed_macros] {
    set box [$inst getBBox]
    set from [format %.2f [expr {[microns [$box xMin]] - $halo_x}]]
    set to [format %.2f [expr {[microns [$box xMax]] + $halo_x}]]
    if {[microns [$box yMin]] == $core_bottom} {
        lappend closed -exclude bottom:$from-$to
    }
    if {[microns [$box yMax]] == $core_top} {
        lappend closed -exclude top:$from-$to
    }
}
foreach rule $PIN_REGIONS {
    lassign $rule edge stretch patterns
    switch -- [lindex $stretch 0] {
        west_of {
            set from $corner_gap
            set to [expr {[microns [[[dict get $placed_macros [lindex $stretch 1]] getBBox] xMin]] - $halo_x}]
        }
        east_of {
            set from [expr {[microns [[[dict get $placed_macros [lindex $stretch 1]] getBBox] xMax]] + $halo_x}]
            set to [expr {$die_width - $corner_gap}]
        }
        region {
            lassign [dict get $regions [lindex $stretch 1]] from to
        }
        default {
            lassign $stretch from to
        }
    }
    set names [lmap port [get_ports $patterns] {get_name $port}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance $PIN_MIN_DISTANCE \
    -corner_avoidance $corner_gap {*}$closed

# pins of the released level
# The pin placer follows the netlist's connections, so a new netlist could move pins. Every signal
# pin takes its layer, shape and place from the released level's DEF instead, which keeps the new
# layout a drop-in for the chip.
set released [open $::env(FLOW_PIN_SOURCE)]
set in_pins 0
set moved 0
while {[gets $released line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} {
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line match name]} {
        set pin_name $name
        set special [string match "*SPECIAL*" $line]
        set shape {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line match layer x1 y1 x2 y2]} {
        lappend shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line match status x y]} {
        if {$special} {
            continue
        }
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL" || [llength $shape] != 1} {
            error "released pin $pin_name has no port here, or more than one shape"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        lassign [lindex $shape 0] layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr moved
    }
}
close $released
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$moved != $signal_pins} {
    error "$moved of $signal_pins signal pins found in $::env(FLOW_PIN_SOURCE)"
}
puts "pins: $moved signal pins as in $::env(FLOW_PIN_SOURCE)"

save_stage 1_floorplan
