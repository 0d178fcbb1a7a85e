if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# functional mode
# case analysis: test_mode low lets the reset station release and keeps clock gates on their own enables
set_case_analysis 0 [get_ports test_mode]
# case analysis: scan_en low selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# scheduled offsets
# The tree builds these offsets. While clocks are ideal they are modelled as pin latency, which a
# propagated clock ignores, so they stay out of timing once the tree exists.
if {!$::clock_tree_built} {
    # code image: read clock-to-output of 5.3 ns, and the data-input hold of the macro
    set_clock_latency -1.0 [get_pins {*u_code_ram*/A_CLK}]
    # dump buffer, both ports: read clock-to-output of 5.3 ns, and the data-input hold of the macro
    set_clock_latency -1.0 [get_pins {*u_dump_ram*/A_CLK *u_dump_ram*/B_CLK}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
# The timing views leave the drive out, because the cells of the level above drive these pins.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# partition ports
# Every input is registered at its pin and every output leaves a register, so a station in the
# spine band owns 5.0 ns of each boundary cycle and the partition keeps the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports {smp_valid smp_i[*] smp_q[*] cw_valid cw_addr[*] cw_data[*] dr_valid dr_addr[*]}]
set outputs [get_ports {ev_valid ev_chan[*] ev_bank ev_gen[*] ev_stamp[*] dr_data[*]}]
set_input_delay {*}$core -max 5.0 $inputs
set_input_delay {*}$core -min 0.3 $inputs
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# scan ports
set_input_delay {*}$core -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.3 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# reset
# bounded delay: rst_n is asynchronous here and enters only the reset station, whose two stages
# resolve it, so it needs a bound on its spread and no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
