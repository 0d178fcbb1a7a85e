source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan_rules.tcl
set db [ord::get_db]

# scan enable
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# swap each flop for its scan twin in place, under the same name
set swapped 0
foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $twin ${name}.scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan: $swapped flops swapped, $plain kept plain"

save_stage 2_scan
