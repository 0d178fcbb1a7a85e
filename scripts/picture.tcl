# picture of a routed level: PICTURE_DEF, PICTURE_LEF (list), PICTURE_OUT, PICTURE_WIDTH, and
# PICTURE_VIEW, either placement or routed; PICTURE_AREA may give a window in um,
# PICTURE_HIGHLIGHT a list of instance name patterns to highlight, and PICTURE_NETS a file of net names
# Runs in the GUI, where an error would leave the window open, so every error ends the session.
proc draw {} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    foreach lef $::env(PICTURE_LEF) {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Pins" visible true

    if {$::env(PICTURE_VIEW) eq "placement"} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible false
        gui::set_display_controls "Misc/Instances/Blockages" visible false
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        # signal pins only: Metal1 holds the cells' own pins, the top metals the supply pins
        foreach layer {Metal1 TopMetal1 TopMetal2} {
            gui::set_display_controls "Layers/$layer" visible false
        }

        # partitions and SRAMs in colours of their own, each named at its centre
        set partitions {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[string match RM_IHPSG13* [$master getName]]} {
                # the SRAM wrapper's instance, without the common u_macro
                set name [lindex [split [string map {.u_macro ""} [$inst getName]] ./] end]
                gui::highlight_inst [$inst getName] 3
                add_label -position [list $x $y] -anchor center -color white -size 14 $name
            } else {
                lappend partitions $box
                gui::highlight_inst [$inst getName] 1
                # pins are a fraction of a pixel wide at this scale, so each gets a mark
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    set pin [$iterm getBBox]
                    add_label -position [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]] \
                        -anchor center -color cyan -size 10 "|"
                }
                add_label -position [list $x $y] -anchor center -color white -size 28 [$inst getName]
            }
        }

        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$bterm getBBox]
            add_label -position [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]] \
                -anchor center -color white -size 10 "|"
        }

        # the band between the core's south edge and the partitions
        if {[llength $partitions]} {
            set core [$block getCoreArea]
            set band_top [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
            set first [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions] 0]
            set x [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
            set y [expr {([$core yMin] + $band_top) / 2.0 / $dbu}]
            add_label -position [list $x $y] -anchor center -color white -size 18 "spine band"
        }
    }

    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        set highlighted 0
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $::env(PICTURE_HIGHLIGHT) {
                if {[string match $pattern $name]} {
                    gui::highlight_inst [$inst getName] 0
                    incr highlighted
                    break
                }
            }
        }
        if {!$highlighted} {
            error "no instance matches $::env(PICTURE_HIGHLIGHT)"
        }
    }

    # nets named one a line in PICTURE_NETS
    if {[info exists ::env(PICTURE_NETS)]} {
        gui::set_display_controls "Heat Maps/Placement Density" visible false
        foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
            # names from a DEF keep their escaped brackets
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            if {$net eq "NULL"} {
                error "no net $name"
            }
            gui::highlight_net [$net getName] 2
        }
    }

    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    if {[info exists ::env(PICTURE_AREA)]} {
        set area $::env(PICTURE_AREA)
    }
    # The GUI may write no file until its view has been drawn once, so the save is tried again.
    set out [file normalize $::env(PICTURE_OUT)]
    file delete $out
    for {set try 0} {$try < 5 && ![file exists $out]} {incr try} {
        gui::fit
        save_image -area $area -width $::env(PICTURE_WIDTH) $out
    }
    if {![file exists $out]} {
        error "no picture written to $out"
    }
}

if {[catch draw error]} {
    puts "ERROR: $error"
    exit 1
}
exit
