# antenna values of a level's signal pins, from its routed database
# Each figure is taken per routing layer L at or above the pin's own layer, over the metal that is
# joined to the pin once the layers up to L are made. A gate that the pin reaches only through a
# higher layer is therefore not counted at the lower layers, as on the kit's SRAM views.

# union area of rectangles {xMin yMin xMax yMax}, in database units squared
proc rect_union_area {rects} {
    set xs {}
    foreach rect $rects {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs $i+1]
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$top eq "" || $y0 > $top} {
                incr covered [expr {$y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                incr covered [expr {$y1 - $top}]
                set top $y1
            }
        }
        set area [expr {$area + wide($covered) * ($right - $left)}]
    }
    return $area
}

proc rect_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# value of a pin's antenna entries {value layer} once the layers up to rank are made
# An entry without a layer holds on every layer.
proc entry_at {entries rank} {
    set value 0.0
    set best -1
    foreach entry $entries {
        lassign $entry amount layer
        set number [expr {$layer eq "NULL" ? 0 : [$layer getNumber]}]
        if {$number <= $rank && $number >= $best} {
            set value $amount
            set best $number
        }
    }
    return $value
}

# shapes of a net: rank of the layer, rectangle, kind (wire, cut, pin, own) and owner
proc net_shapes {net bterm} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    lassign [rect_of $box] x0 y0 x1 y1
                    set kind [expr {[$layer getType] eq "CUT" ? "cut" : "wire"}]
                    lappend shapes [list [$layer getNumber] \
                        [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] $kind {}]
                }
            } else {
                set box [$shape getBox]
                lappend shapes [list [[$shape getTechLayer] getNumber] [rect_of $box] wire {}]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [list [$layer getNumber] [rect_of $rect] pin $iterm]
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getNumber] [rect_of $box] own {}]
        }
    }
    return $shapes
}

# pairs of shapes that touch, on one layer or across a cut
proc shape_links {shapes cut_ranks} {
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        set links($i) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] rank_a rect_a
        lassign $rect_a ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] rank_b rect_b
            set step [expr {abs($rank_a - $rank_b)}]
            if {$step > 1} {
                continue
            }
            lassign $rect_b bx0 by0 bx1 by1
            if {$step == 0} {
                set joined [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
            } elseif {$rank_a in $cut_ranks || $rank_b in $cut_ranks} {
                set joined [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
            } else {
                set joined 0
            }
            if {$joined} {
                lappend links($i) $j
                lappend links($j) $i
            }
        }
    }
    return [array get links]
}

# shapes reached from the start shapes over layers up to rank
proc reached {shapes links_list starts rank} {
    array set links $links_list
    set seen {}
    set queue {}
    foreach i $starts {
        if {[lindex $shapes $i 0] <= $rank} {
            dict set seen $i 1
            lappend queue $i
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue i]
        foreach j $links($i) {
            if {![dict exists $seen $j] && [lindex $shapes $j 0] <= $rank} {
                dict set seen $j 1
                lappend queue $j
            }
        }
    }
    return [dict keys $seen]
}

# metal of one layer among the given shapes, in square microns, from shapes of the given kinds
# The pin's own shape is left out, since the abstract holds it already.
proc metal_area {shapes members rank kinds} {
    set metal {}
    set own {}
    foreach i $members {
        lassign [lindex $shapes $i] shape_rank rect kind
        if {$shape_rank == $rank} {
            if {$kind in $kinds} {
                lappend metal $rect
            } elseif {$kind eq "own"} {
                lappend own $rect
            }
        }
    }
    if {![llength $metal]} {
        return 0.0
    }
    set micron2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    return [expr {([rect_union_area [concat $metal $own]] - [rect_union_area $own]) / $micron2}]
}

# highest cumulative area ratio over the gates that the pin reaches by rank, each gate taken
# with the metal and gates joined to it layer by layer, as the checker inside the level sees it
# The cells' pin shapes count as metal here.
proc gate_cumulative_ratio {shapes links iterms routing rank micron2} {
    set worst 0.0
    foreach iterm $iterms {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel]} {
            continue
        }
        set starts {}
        for {set i 0} {$i < [llength $shapes]} {incr i} {
            if {[lindex $shapes $i 3] eq $iterm} {
                lappend starts $i
            }
        }
        set ratio 0.0
        foreach layer $routing {
            set layer_rank [$layer getNumber]
            if {$layer_rank > $rank} {
                break
            }
            set members [reached $shapes $links $starts $layer_rank]
            set gate 0.0
            set seen {}
            foreach i $members {
                set other [lindex $shapes $i 3]
                if {$other ne "" && $other ni $seen} {
                    lappend seen $other
                    set other_mterm [$other getMTerm]
                    if {[$other_mterm getIoType] eq "INPUT" && [$other_mterm hasDefaultAntennaModel]} {
                        set gate [expr {$gate + [entry_at [[$other_mterm getDefaultAntennaModel] getGateArea] $layer_rank]}]
                    }
                }
            }
            if {$gate > 0} {
                set ratio [expr {$ratio + [metal_area $shapes $members $layer_rank {wire pin}] / $gate}]
            }
        }
        set worst [expr {max($worst, $ratio)}]
    }
    return $worst
}

# LEF antenna statements of one block pin
proc pin_antenna_lines {bterm} {
    set tech [[ord::get_db] getTech]
    set micron2 [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    set net [$bterm getNet]
    set shapes [net_shapes $net $bterm]

    set routing {}
    set cut_ranks {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing $layer
        } elseif {[$layer getType] eq "CUT"} {
            lappend cut_ranks [$layer getNumber]
        }
    }
    set links [shape_links $shapes $cut_ranks]
    set own {}
    set own_rank 999
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        if {[lindex $shapes $i 2] eq "own"} {
            lappend own $i
            set own_rank [expr {min($own_rank, [lindex $shapes $i 0])}]
        }
    }

    set metal_lines {}
    set cut_lines {}
    set diff_lines {}
    set gate_lines {}
    set car_lines {}
    set last_gate 0.0
    set last_diff 0.0
    set last_ratio 0.0
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach layer $routing {
        set rank [$layer getNumber]
        if {$rank < $own_rank} {
            continue
        }
        set members [reached $shapes $links $own $rank]

        # gates and diffusion joined by now
        set gate 0.0
        set diff 0.0
        set iterms {}
        foreach i $members {
            set iterm [lindex $shapes $i 3]
            if {$iterm ne "" && $iterm ni $iterms} {
                lappend iterms $iterm
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
                    set gate [expr {$gate + [entry_at [[$mterm getDefaultAntennaModel] getGateArea] $rank]}]
                }
                set diff [expr {$diff + [entry_at [$mterm getDiffArea] $rank]}]
            }
        }

        # metal of this layer joined to the pin
        # Lower layers under the pin are not listed, since the top's wires of those layers never
        # touch them. Their share reaches the gates' cumulative ratio below.
        set area [metal_area $shapes $members $rank wire]
        if {$area > 0} {
            lappend metal_lines [format "    ANTENNAPARTIALMETALAREA %.5f LAYER %s ;" $area [$layer getName]]
        }

        # cuts that land on the metal joined by now
        set upper [$layer getUpperLayer]
        if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
            set cut_area 0.0
            set cut_rank [$upper getNumber]
            set landed {}
            foreach i $members {
                if {[lindex $shapes $i 0] == $rank} {
                    lappend landed [lindex $shapes $i 1]
                }
            }
            set counted {}
            foreach shape $shapes {
                lassign $shape shape_rank rect kind
                if {$kind ne "cut" || $shape_rank != $cut_rank || $rect in $counted} {
                    continue
                }
                lassign $rect cx0 cy0 cx1 cy1
                foreach land $landed {
                    lassign $land lx0 ly0 lx1 ly1
                    if {$cx0 < $lx1 && $lx0 < $cx1 && $cy0 < $ly1 && $ly0 < $cy1} {
                        lappend counted $rect
                        set cut_area [expr {$cut_area + ($cx1 - $cx0) * ($cy1 - $cy0) / $micron2}]
                        break
                    }
                }
            }
            if {$cut_area > 0} {
                lappend cut_lines [format "    ANTENNAPARTIALCUTAREA %.5f LAYER %s ;" $cut_area [$upper getName]]
            }
        }

        if {$diff > $last_diff} {
            lappend diff_lines [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff [$layer getName]]
            set last_diff $diff
        }
        if {$gate > $last_gate} {
            lappend gate_lines [format "      ANTENNAGATEAREA %.5f LAYER %s ;" $gate [$layer getName]]
            set last_gate $gate
        }
        if {$input && $gate > 0} {
            set ratio [gate_cumulative_ratio $shapes $links $iterms $routing $rank $micron2]
            if {$ratio != $last_ratio} {
                set last_ratio $ratio
                lappend car_lines [format "      ANTENNAMAXAREACAR %.5f LAYER %s ;" $ratio [$layer getName]]
            }
        }
    }
    set lines [concat $metal_lines $cut_lines $diff_lines]
    if {[llength $gate_lines]} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" {*}$gate_lines {*}$car_lines
    }
    return $lines
}

# Rewrites an abstract with the antenna values of every signal pin, in place of any that the
# abstract held. Obstructions above obs_top are dropped where that layer is given.
proc annotate_abstract {in out {obs_top ""}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set file [open $in]
    set text [read $file]
    close $file

    set lines {}
    set pin ""
    set pins 0
    set bare {}
    set in_obs 0
    set drop_layer 0
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set values {}
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "abstract pin $pin is not a pin of [$block getName]"
            }
            if {[$bterm getSigType] ni {POWER GROUND}} {
                if {[$bterm getNet] eq "NULL"} {
                    error "pin $pin has no net"
                }
                set values [pin_antenna_lines $bterm]
                incr pins
                if {![llength $values]} {
                    lappend bare $pin
                }
            }
        } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
            continue
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set drop_layer 0
        } elseif {$in_obs && $obs_top ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set drop_layer [expr {[[$tech findLayer $name] getNumber] > [[$tech findLayer $obs_top] getNumber]}]
        }
        if {$in_obs && $drop_layer} {
            continue
        }
        if {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
            lappend lines {*}$values
            set values {}
        }
        lappend lines $line
    }

    if {!$pins} {
        error "no signal pins in $in"
    }
    foreach name $bare {
        puts "pin $name reaches no gate and no diffusion inside"
    }
    set file [open $out.new w]
    puts $file [join $lines \n]
    close $file
    file rename -force $out.new $out
    puts "antenna values of $pins signal pins: $out"
}
