# scan_clk
# The top's clock mux puts scan_clk on the partition's clock pin in scan shift.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan shift mode
# case analysis: test_mode high holds the reset station inactive and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# case analysis: scan_en high selects the scan data input of every scan flop
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# A tester drives and strobes the chains at 25 MHz, with 16 ns of the period outside.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the spine's own scan registers during shift
set inputs [get_ports {smp_valid smp_i[*] smp_q[*] cw_valid cw_addr[*] cw_data[*] dr_valid dr_addr[*]}]
set outputs [get_ports {ev_valid ev_chan[*] ev_bank ev_gen[*] ev_stamp[*] dr_data[*]}]
set_input_delay {*}$scan -max 16.0 $inputs
set_input_delay {*}$scan -min 1.0 $inputs
set_output_delay {*}$scan -max 16.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs

# reset
# bounded delay: rst_n is asynchronous here and enters only the reset station, which test_mode
# holds inactive, so it needs a bound on its spread and no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
