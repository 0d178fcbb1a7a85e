# scan_clk
# test_mode turns both clock muxes to scan_clk and opens the axi_clk divider's gate, so every
# register of the block, the partitions' included, shifts on scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan shift mode
# case analysis: test_mode high selects scan_clk at both clock muxes, holds every reset station
# inactive and opens every clock gate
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

# functional ports, held by the tester during shift
set inputs [get_ports {samp_i[*] samp_q[*] s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready
                       acq_valid acq_data[*]}]
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                        s_axi_rresp[*] s_axi_rvalid acq_ready}]
set_input_delay {*}$scan -max 16.0 $inputs
set_input_delay {*}$scan -min 1.0 $inputs
set_output_delay {*}$scan -max 16.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs

# forwarded clock
# s_axi_aclk carries scan_clk through the open divider gate and is checked as data against it
set_output_delay {*}$scan -max 16.0 [get_ports s_axi_aclk]
set_output_delay {*}$scan -min 0.0 [get_ports s_axi_aclk]

# resets
# bounded delay: rst_n and samp_rst_n are asynchronous and enter only reset stations, which
# test_mode holds inactive, so they need a bound on their spread and no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n samp_rst_n}]
set_false_path -hold -from [get_ports {rst_n samp_rst_n}]
