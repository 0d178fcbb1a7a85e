# the patched top with its routed change, from the spliced DEF into a database for the last stage
source [file dirname [info script]]/metal_views.tcl
read_def $results/8_routed.def
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_db $results/8_routed.odb
