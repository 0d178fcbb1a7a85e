# routes of a metal-only change, in a scratch design read from the patched DEF
# The router moves neighbours and trunks of a routed design even where they are fixed or don't-touch.
# Here every net that the change keeps becomes special, with its shapes as special wires, so that
# it cannot move, and only the changed nets are routed. metal_final.tcl takes their routes.
source [file dirname [info script]]/metal_views.tcl
read_def $results/8_patched.def
set block [ord::get_db_block]

# held nets: every routed net outside the change
set changed {}
foreach name [split [string trim [read [open $results/metal_nets.txt]]] \n] {
    dict set changed $name 1
}
set held 0
set shape_count 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shape_count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held as special wires ($shape_count shapes), [dict size $changed] to route"

# the changed nets alone, on the layers that the change may use
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
lassign [split $::env(METAL_LAYERS) -] bottom top
detailed_route -output_drc $results/metal_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1

# the held wires go again, so that the DEF carries the changed nets' routes alone
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $results/metal_route.def
