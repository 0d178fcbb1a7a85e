if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
# The tree's root is the output of u_core_clock_mux, which passes core_clk while test_mode is low.
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk
# The divider's clock gate passes every second core_clk pulse, high for one core_clk phase.
# Its enable reaches GCLK only through the gate's latch, so the latency follows the CLK to GCLK
# arc. The source is the core_clk port because OpenSTA never finished timing with the gate's
# own CLK pin as source.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_axi_clock_div.u_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.23 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# s_axi_aclk
# axi_clk forwarded to the host, which times every s_axi_* signal from this pin
create_generated_clock -name s_axi_aclk -source [get_pins u_axi_clock_div.u_clock_gate.u_cell/GCLK] -divide_by 1 \
    [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.23 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks s_axi_aclk]

# samp_clk
# forwarded with the sample bus, asynchronous to core_clk; u_samp_clock_mux passes it while test_mode is low
create_clock -name samp_clk -period 25.0 [get_ports samp_clk]
set_clock_uncertainty -setup 0.23 [get_clocks samp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks samp_clk]

# functional mode
# case analysis: test_mode low selects core_clk and samp_clk at the clock muxes, lets the reset
# stations release and keeps clock gates on their own enables
set_case_analysis 0 [get_ports test_mode]
# case analysis: scan_en low selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# scheduled offsets
# The tree builds these offsets. While clocks are ideal they are modelled as pin latency, which a
# propagated clock ignores, so they stay out of timing once the tree exists.
if {!$::clock_tree_built} {
    # coefficient banks and loop state: read clock-to-output of 5.3 ns, and the data-input hold of the macro
    set_clock_latency -1.0 [get_pins {u_loop_engine.u_coef_ram0.u_macro/A_CLK u_loop_engine.u_coef_ram1.u_macro/A_CLK u_loop_engine.u_loop_ram.u_macro/A_CLK}]
    # measurements, port A (core_clk writes): the data-input hold of the macro
    set_clock_latency -1.0 [get_pins u_loop_engine.u_meas_ram.u_macro/A_CLK]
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

# sample bus, against samp_clk at its pin
set samples [get_ports {samp_i[*] samp_q[*]}]
set_input_delay -clock samp_clk -max 11.0 $samples
set_input_delay -clock samp_clk -min 2.0 $samples

# host, against s_axi_aclk at its pin
set host_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set host_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                             s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock s_axi_aclk -max 6.8 $host_inputs
set_input_delay -clock s_axi_aclk -min 0.0 $host_inputs
set_output_delay -clock s_axi_aclk -max 6.8 $host_outputs
set_output_delay -clock s_axi_aclk -min 0.0 $host_outputs

# forwarded clock
# s_axi_aclk also leaves as data, checked against axi_clk with the host's budget, which holds
# its insertion delay from the divider to the pin within 8 ns.
set_output_delay -clock axi_clk -max 6.8 [get_ports s_axi_aclk]
set_output_delay -clock axi_clk -min 0.0 [get_ports s_axi_aclk]

# acquisition link, against the mean core_clk arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.0 [get_ports {acq_valid acq_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {acq_valid acq_data[*]}]
set_output_delay {*}$core -max 3.0 [get_ports acq_ready]
set_output_delay {*}$core -min 0.0 [get_ports acq_ready]

# scan ports, which the chains' last flops drive in functional mode too; chain 16 holds the
# samp_clk registers and is timed against samp_clk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                            scan_in[17] scan_in[18] scan_in[19]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                                scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 3.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 3.0 $core_chain_ends
set_output_delay {*}$core -min 0.0 $core_chain_ends
set samp [at_mean_arrival samp_clk]
set_input_delay {*}$samp -max 11.0 [get_ports {scan_in[16]}]
set_input_delay {*}$samp -min 2.0 [get_ports {scan_in[16]}]
set_output_delay {*}$samp -max 11.0 [get_ports {scan_out[16]}]
set_output_delay {*}$samp -min 0.0 [get_ports {scan_out[16]}]

# sample FIFO crossing
# bounded delay: the Gray write and drop pointers reach core_clk only through u_write_pointer_sync,
# so their bits must land within one core_clk period of each other and need no hold check
set_max_delay 7.518 -ignore_clock_latency -from [get_cells {u_sample_fifo.write_gray* u_sample_fifo.drop_gray*}] \
    -to [get_cells u_sample_fifo.u_write_pointer_sync.stage1*]
set_false_path -hold -from [get_cells {u_sample_fifo.write_gray* u_sample_fifo.drop_gray*}] \
    -to [get_cells u_sample_fifo.u_write_pointer_sync.stage1*]
# bounded delay: an entry is read only after its write pointer has crossed, so the word is
# stable when core_clk samples it and the path needs a bound, not a hold check
set_max_delay 7.518 -ignore_clock_latency -from [get_cells u_sample_fifo.memory*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_sample_fifo.memory*] -to [get_clocks core_clk]
# bounded delay: the Gray read pointer reaches samp_clk only through u_read_pointer_sync
set_max_delay 7.518 -ignore_clock_latency -from [get_cells u_sample_fifo.read_gray*] \
    -to [get_cells u_sample_fifo.u_read_pointer_sync.stage1*]
set_false_path -hold -from [get_cells u_sample_fifo.read_gray*] -to [get_cells u_sample_fifo.u_read_pointer_sync.stage1*]

# resets
# bounded delay: rst_n and samp_rst_n are asynchronous and enter only reset stations, whose two
# stages resolve them, so they need a bound on their spread and no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n samp_rst_n}]
set_false_path -hold -from [get_ports {rst_n samp_rst_n}]
