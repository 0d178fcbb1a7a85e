# plain flop to its scan twin; the twins keep every pin of the plain flop
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_excluded {name} {
    foreach pattern $::SCAN_EXCLUDE {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $::scan_twins [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
