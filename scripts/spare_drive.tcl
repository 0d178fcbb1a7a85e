# delay and output transition of candidate spare cells driving one lattice pitch of wire at the slow corner
# sta -no_init -no_splash -exit scripts/spare_drive.tcl, with SPARE_DRIVE_OUT a scratch folder
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SPARE_DRIVE_OUT)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# one lattice pitch of routed wire and four typical loads
# The wire takes the platform's average signal layer values (setRC.tcl), per um.
set pitch_um 320
set loads 4
set input_slew 0.3
set load_pin_pf 0.0030
set wire_pf [expr {$pitch_um * 1.73072e-04}]
set wire_kohm [expr {$pitch_um * 2.07259e-03}]
set load_pf [expr {$wire_pf + $loads * $load_pin_pf}]

set candidates {
    sg13g2_inv_1 A Y sg13g2_inv_2 A Y sg13g2_inv_4 A Y
    sg13g2_nand2_1 A Y sg13g2_nand2_2 A Y
    sg13g2_nor2_1 A Y sg13g2_nor2_2 A Y
    sg13g2_a21oi_1 A1 Y sg13g2_a21oi_2 A1 Y
    sg13g2_o21ai_1 A1 Y
    sg13g2_xor2_1 A X
    sg13g2_mux2_1 A0 X sg13g2_mux2_2 A0 X
    sg13g2_buf_2 A X sg13g2_buf_4 A X sg13g2_buf_8 A X
    sg13g2_sdfrbpq_1 CLK Q sg13g2_sdfrbpq_2 CLK Q
}

# a netlist of one instance a candidate, each driving its own output port
set netlist [open $out/spare_drive.v w]
puts $netlist "module spare_drive (input in, output [join [lmap {cell from to} $candidates {set cell out_$cell}] {, }]);"
foreach {cell from to} $candidates {
    puts $netlist "  $cell u_$cell (.${from}(in), .${to}(out_$cell));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/spare_drive.v
link_design spare_drive

set_input_transition $input_slew [get_ports in]
set_load $load_pf [all_outputs]

# Elmore delay of the distributed wire, added to the cell's delay into the lumped load
set wire_ns [expr {0.5 * $wire_kohm * $wire_pf}]
puts [format "wire %d um: %.4f pF, %.3f kohm, %.3f ns; load %.4f pF with %d pins; input slew %.2f ns" \
    $pitch_um $wire_pf $wire_kohm $wire_ns $load_pf $loads $input_slew]
puts [format "%-18s %8s %8s %8s" cell delay slew total]
foreach {cell from to} $candidates {
    set pin [get_pins u_$cell/$to]
    set slew [get_property $pin slew_max]
    set delay 0.0
    foreach edge [get_timing_edges -from [get_pins u_$cell/$from] -to $pin] {
        foreach transition {rise fall} {
            set value [get_property $edge delay_max_$transition]
            if {$value ne "" && $value > $delay} {
                set delay $value
            }
        }
    }
    puts [format "%-18s %8.3f %8.3f %8.3f" $cell $delay $slew [expr {$delay + $wire_ns}]]
}
