# metal-only change on a routed top (release 1.3): spares take the patch, only its nets lose their wires
# No cell is placed, moved, resized or removed, and fill stays. The nets are routed in a session of
# their own (metal_route.tcl) and brought back here by metal_final.tcl.
set ::flow_corners {slow fast}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# places and masters before the change
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# connections of the patch
set changed {}
proc eco_connect {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $inst_name/$pin_name"
    }
    # spares and their ties are don't-touch, and stay so once connected
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    $net setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $keep
    dict set ::changed $net_name 1
}
source $::env(METAL_CONNECTIONS)

# only the changed nets lose their wires
set wires_removed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires_removed
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
        error "net $name is [$net getSigType], special [$net isSpecial]"
    }
}
puts "metal: [dict size $changed] nets changed, $wires_removed of them had wires"

# nothing placed, moved or resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "new cell $name"
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "cells removed"
}

set list [open $results/metal_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
save_stage 8_patched
