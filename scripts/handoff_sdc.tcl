# tclsh scripts/handoff_sdc.tcl -level NAME -signoff RUN -out FOLDER [-corners {slow typ fast}] SDC...
# An SDC's name ends in .MODE.sdc, and the sign-off run's timing of that mode at each corner gives
# the reference register of every budget and its clock arrival.
set options [dict create -corners {slow typ fast} -helper /opt/signoff/sdc.tcl]
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[string match -* $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend files $word
    }
}
foreach name {-level -signoff -out} {
    if {![dict exists $options $name]} {
        puts stderr "missing: option $name"
        exit 1
    }
}
if {![llength $files]} {
    puts stderr "missing: no SDC given"
    exit 1
}
set level [dict get $options -level]
set run [dict get $options -signoff]
set out [dict get $options -out]

# commands written as they are read
set passed {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_timing_derate
    set_driving_cell set_drive set_input_transition set_load set_max_transition set_max_capacitance
    set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_ideal_network group_path}
set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}

# object queries stand as tokens until they are written back as text
proc token {text} {
    set name "\x01[llength $::objects]\x01"
    lappend ::objects $name $text
    return $name
}

proc word {value} {
    if {[dict exists $::objects $value]} {
        return [dict get $::objects $value]
    }
    if {[string first \x01 $value] >= 0} {
        error "an object query is mixed with other text: [string map [list \x01 ?] $value]"
    }
    set items [regexp -all -inline {\S+} $value]
    if {[llength $items] == 1 && ![regexp {[\s\[\]\$\{\}\";\\]} $value]} {
        return $value
    }
    return "{[join $items]}"
}

proc query {command args} {
    return [token [string trim "\[[join [concat $command [lmap arg $args { word $arg }]]]\]"]]
}

proc record {command args} {
    lappend ::calls [concat $command $args]
    return ""
}

proc mean_arrival {clock} {
    return [list -clock $clock [token "reference $clock"]]
}

proc sourced {file} {
    if {[file normalize $file] ne [file normalize [dict get $::options -helper]]} {
        error "source of $file: only the sign-off helper can be replaced"
    }
    return ""
}

# reference registers that sign-off chose, with their nominal clock arrival in ns
proc references {file} {
    set found {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "reference\t*" $line]} {
            lassign [split $line \t] - clock pin arrival
            if {[dict exists $found $clock] && [lindex [dict get $found $clock] 0] ne $pin} {
                error "$file gives two reference registers for $clock"
            }
            dict set found $clock [list $pin $arrival]
        }
    }
    close $in
    return $found
}

# The reference's clock path is derated like every other path, so sign-off counted a max budget
# from its late arrival and a min budget from its early one. Only a derate of both cells and nets
# alike can be applied to the nominal arrival.
proc derates {} {
    set factors {early,cell 1.0 early,net 1.0 late,cell 1.0 late,net 1.0}
    foreach call $::calls {
        if {[lindex $call 0] ne "set_timing_derate"} continue
        set sides {}
        set kinds {}
        set factor ""
        foreach arg [lrange $call 1 end] {
            switch -- $arg {
                -early { lappend sides early }
                -late { lappend sides late }
                -cell_delay { lappend kinds cell }
                -net_delay { lappend kinds net }
                default {
                    if {![string is double -strict $arg]} {
                        error "set_timing_derate on objects or with $arg cannot be applied to a reference arrival"
                    }
                    set factor $arg
                }
            }
        }
        if {![llength $sides]} { set sides {early late} }
        if {![llength $kinds]} { set kinds {cell net} }
        foreach side $sides {
            foreach kind $kinds {
                dict set factors $side,$kind $factor
            }
        }
    }
    foreach side {early late} {
        if {[dict get $factors $side,cell] != [dict get $factors $side,net]} {
            error "$side derates of cells and nets differ"
        }
        dict set factors $side [dict get $factors $side,cell]
    }
    return $factors
}

# A port budget against a reference becomes an absolute delay: an input's arrives later and an
# output's leaves earlier by the reference's arrival on the same side.
proc resolve {call arrivals} {
    set command [lindex $call 0]
    set reference ""
    set side ""
    set kept [list $command]
    set delay ""
    set expect_value 0
    foreach arg [lrange $call 1 end] {
        if {[dict exists $::objects $arg] && [string match "reference *" [dict get $::objects $arg]]} {
            set reference [lindex [dict get $::objects $arg] 1]
            continue
        }
        if {$expect_value} {
            lappend kept $arg
            set expect_value 0
            continue
        }
        switch -- $arg {
            -max { set side late; lappend kept $arg }
            -min { set side early; lappend kept $arg }
            -clock - -reference_pin { lappend kept $arg; set expect_value 1 }
            default {
                if {$delay eq "" && [string is double -strict $arg]} {
                    set delay [llength $kept]
                }
                lappend kept $arg
            }
        }
    }
    if {$reference eq ""} {
        return $call
    }
    if {$command ni {set_input_delay set_output_delay}} {
        error "$command cannot take a budget against a reference"
    }
    if {$side eq "" || $delay eq ""} {
        error "$command against the reference of $reference needs one delay and -max or -min"
    }
    if {![dict exists $arrivals $reference $side]} {
        error "no reference arrival for $reference"
    }
    set arrival [dict get $arrivals $reference $side]
    set budget [lindex $kept $delay]
    set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    return [lreplace $kept $delay $delay [format %.6f $value]]
}

proc generate {sdc mode corner} {
    global level run out
    set ::objects {}
    set ::calls {}

    set folders [glob -nocomplain -type d $run/timing/$mode/${corner}_*]
    if {[llength $folders] != 1} {
        error "missing: one sign-off timing folder of $mode at $corner under $run/timing"
    }
    set facts [lindex $folders 0]/sta.tsv
    if {![file exists $facts]} {
        error "missing: $facts"
    }
    set chosen [references $facts]

    # the constraints as the routed level's sign-off read them
    set reader [interp create -safe]
    foreach command $::passed {
        $reader alias $command record $command
    }
    foreach command $::queries {
        $reader alias $command query $command
    }
    $reader alias at_mean_arrival mean_arrival
    $reader alias source sourced
    $reader eval {set ::clock_tree_built 1}
    set in [open $sdc]
    set text [read $in]
    close $in
    if {[catch {$reader eval $text} message]} {
        interp delete $reader
        error "$sdc: $message"
    }
    interp delete $reader

    # the arrivals of the references that the budgets use
    set factors [derates]
    set arrivals {}
    set notes {}
    dict for {name text} $::objects {
        if {![string match "reference *" $text]} continue
        set clock [lindex $text 1]
        if {![dict exists $chosen $clock]} {
            error "missing: sign-off's reference register for $clock in $facts"
        }
        lassign [dict get $chosen $clock] pin nominal
        foreach side {early late} {
            dict set arrivals $clock $side [expr {$nominal * [dict get $factors $side]}]
        }
        lappend notes [format "# %s budgets count from %s, clock arrival %.6f ns (early %.6f, late %.6f)" \
                           $clock $pin $nominal [dict get $arrivals $clock early] [dict get $arrivals $clock late]]
    }

    set path $out/$level.$mode.$corner.sdc
    set file [open $path w]
    puts $file "# $level in $mode at the $corner corner, from [file tail $sdc] as sign-off resolved it"
    foreach note [lsort -unique $notes] {
        puts $file $note
    }
    foreach call $::calls {
        set call [resolve $call $arrivals]
        puts $file [join [lmap arg $call { word $arg }]]
    }
    puts $file "set_propagated_clock \[all_clocks\]"
    close $file
    puts "wrote $path"
}

file mkdir $out
set status 0
foreach sdc $files {
    if {![regexp {\.([^.]+)\.sdc$} [file tail $sdc] -> mode]} {
        puts stderr "$sdc: no mode in its name"
        set status 1
        continue
    }
    foreach corner [dict get $options -corners] {
        if {[catch {generate $sdc $mode $corner} message]} {
            puts stderr $message
            set status 1
        }
    }
}
exit $status
