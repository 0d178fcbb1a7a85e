# timing views of the whole block for the chip, one corner and mode a session
# Both levels are read flat from their routed netlists and nominal parasitics, at this corner's RC.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/parasitics.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
foreach name [list sg13g2_stdcell_$cell_corner RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner \
                  RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner] {
    read_liberty [lindex [glob $platform/$name.lib $kit/*/lib/$name.lib] 0]
}
read_verilog $::env(VIEW_GROUP_NETLIST)
read_verilog $::env(VIEW_NETLIST)
link_design madoc_trk

file mkdir $out
foreach group [get_cells -filter "ref_name == trk_group" *] {
    read_corner_parasitics $::env(VIEW_GROUP_PARASITICS) $corner $out -path [get_full_name $group]
}
read_corner_parasitics $::env(VIEW_PARASITICS) $corner $out

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)/madoc_trk.$mode.sdc
set_propagated_clock [all_clocks]

set view $out/madoc_trk_${mode}_$corner.lib
write_timing_model -library_name madoc_trk_${mode}_$corner -cell_name madoc_trk $view

# host port arcs
# The s_axi_* ports are timed against s_axi_aclk, which axi_clk drives from the divider's clock
# gate inside the block. The view writer relates an arc only to a clock at a port of the block, and
# relates these pins to core_clk, the source of axi_clk, at every core_clk edge. Those arcs are
# removed, so that the view leaves the host port untimed rather than timed against the wrong clock.
if {[llength [get_clocks -quiet s_axi_aclk]]} {
    set in [open $view]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set dropped 0
    set pin ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        regexp {^\s*(?:pin|bus)\("([^"]+)"\)\s*\{} $line -> pin
        if {![regexp {^\s*timing\(\)\s*\{} $line] || ![string match s_axi_* $pin] || $pin eq "s_axi_aclk"} {
            lappend kept $line
            continue
        }
        set group {}
        set depth 0
        for {} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} break
        }
        if {[regexp {related_pin\s*:\s*"?core_clk"?\s*;} [join $group \n]]} {
            incr dropped
        } else {
            lappend kept {*}$group
        }
    }
    if {!$dropped} {
        error "no s_axi_* arc against core_clk in $view"
    }
    set file [open $view w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "removed $dropped arcs against core_clk from the s_axi_* pins of $view"
}
