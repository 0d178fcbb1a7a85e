# floorplan
# West to east: the sample pocket, two partitions with a channel, the centre column, two more
# partitions. The centre column holds the top's own cells, scan flops counted, and its SRAMs at
# 52%. The spine band under the partitions holds only stations and repeaters, so it is not counted.
# The band is 180 um high, because every east-west top net runs in it on Metal3 and Metal5, and at
# 100 um those tracks were full where the band meets the centre column.
# The outline was frozen with the RTL at 6706.08 x 1338.12 um (5.01:1).
set DIE_AREA {6706.08 1338.12}
set CORE_UTILIZATION 52
set CORE_MARGIN 10
set BAND_HEIGHT 180
set POCKET {120 300}
set COLUMNS {
    {pocket 120}
    {u_group0 partition}
    {channel 30}
    {u_group1 partition}
    {centre fill}
    {u_group2 partition}
    {channel 30}
    {u_group3 partition}
}
# placed utilization over the core outside the partitions, repair buffers included
# The 52% of the partitions does not apply here. The centre column is filled to 52%, but the band,
# the channels and the pocket column count as free area and hold only stations and repeaters, so
# the top as a whole lands near a third.
set UTILIZATION_RANGE {30 40}

# macros
# pattern, master, edge, orientation, region; a second macro on the same edge is stacked inward
# with a pin channel between the two
# The channel is 80 um, so that 40 um of rows stay between the two halos. In a 40 um channel the
# halos left no row, and the outer SRAM's outputs and tie-offs were driven from the channel's ends,
# through up to 400 um of wire (159 fF against the 64 fF limit, 1.8 ns of slew).
set MACRO_PLACE_HALO {20 20}
set MACRO_STACK_CHANNEL 80
set MACROS {
    {*u_coef_ram0* RM_IHPSG13_1P_256x64_c2_bm_bist north R0 centre}
    {*u_coef_ram1* RM_IHPSG13_1P_256x64_c2_bm_bist north R0 centre}
    {*u_meas_ram* RM_IHPSG13_2P_256x32_c2_bm_bist south MX centre}
    {*u_loop_ram* RM_IHPSG13_1P_256x64_c2_bm_bist south MX centre}
}

# pins
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4
set PIN_MIN_DISTANCE 0.96
set PIN_REGIONS {
    {left {12 300} {samp_clk samp_rst_n samp_i[*] samp_q[*]}}
    {bottom {region centre} {core_clk rst_n s_axi_* scan_clk test_mode scan_en
                             scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}}
    {top {region centre} {acq_*}}
    {bottom {region u_group0} {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
    {bottom {region u_group1} {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
    {bottom {region u_group2} {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}}
    {bottom {region u_group3} {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}}
}

# power grid
# layer, width, pitch, offset of the first strap's centre and spacing within a pair; the chip's
# TopMetal2 straps cross the whole block and land on every partition's TopMetal1 supply pins
# Each Metal5 pair lies between the rails, as in the partition.
set PDN_RAIL_WIDTH 0.44
set PDN_STRAPS {
    {Metal5 2.2 45.36 1.89 1.58}
    {TopMetal1 5.0 75.6}
    {TopMetal2 5.0 75.6}
}
set PDN_CONNECTS {
    {Metal1 TopMetal1}
    {Metal5 TopMetal1}
    {TopMetal1 TopMetal2}
}
set PDN_PIN_LAYERS {TopMetal2}
set PDN_METAL5_WIDTH 2.2
set PDN_SRAM_METAL5_PITCH 20.0
set PDN_SRAM_METAL5_OFFSET 5.0
set PDN_PARTITION_CELLS {trk_group}
set PDN_PARTITION_CONNECT {TopMetal1 TopMetal2}

# routing
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER TopMetal1

# scan
# Reset stations and the first stage of every synchronizer stay off the chains. The sample
# side shifts on a chain of its own, chain 16, because samp_clk is asynchronous to core_clk.
set SCAN_DOMAINS {
    {samp_clk 1}
    {{core_clk axi_clk} 3}
}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_FIRST_CHAIN 16
set SCAN_EXCLUDE {*reset_sync* *_sync.stage1*}
set SCAN_BAND_HEIGHT 30.24

# placement
set PLACE_DENSITY 0.60
# The forwarded s_axi_aclk left the block with the registers' own clock, and in scan shift, where
# it is checked against their mean arrival, it held only +0.040 ns (run T6) and missed by 0.024 ns
# in flat timing of both levels. A delay cell behind its port buffer makes it leave after them.
set PORT_DELAYS {s_axi_aclk sg13g2_dlygate4sd1_1}

# clock tree
# The tree starts behind u_core_clock_mux. The SRAM clocks of core_clk are fed from there ahead of
# the tree, so that they run early by the planned offset (target and tolerance in ns).
set CTS_EARLY_PINS {*u_coef_ram0.u_macro/A_CLK *u_coef_ram1.u_macro/A_CLK *u_loop_ram.u_macro/A_CLK *u_meas_ram.u_macro/A_CLK}
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_MAX_SKEW 0.15
set CTS_SRAM_BUFFER sg13g2_buf_16
set CTS_SRAM_DELAY sg13g2_dlygate4sd1_1
set CTS_SRAM_OFFSET -1.0
set CTS_SRAM_TOLERANCE 0.1
# the samp_clk tree is short, and scan shift put its port registers 1.46 ns before the mean
# arrival of the port registers on scan_clk, against 1.2 ns allowed
set CTS_ALIGN {samp_clk core_clk}
set CTS_ALIGN_DELAY sg13g2_dlygate4sd3_1
set CTS_ALIGN_TOLERANCE 0.3

# repair behind the tree
set SETUP_SLACK_MARGIN 0.05
set HOLD_SLACK_MARGIN 0.1
set HOLD_BUFFER_PERCENT 8

# global route and antennas
# The band's crossings to the centre need more of Metal2 and Metal3 than the partitions allow.
set GLOBAL_ROUTE_ADJUSTMENTS {
    Metal2 0.5
    Metal3 0.3
    Metal4 0.15
    Metal5 0.15
    TopMetal1 0.0
}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 30

# decap
# cell capacitance in pF at the typical corner, and five times the capacitance that the level
# switches in a cycle at 35.4 mW (plan, Decoupling)
set DECAP_CELLS {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set DECAP_TARGET 925

# finishing
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
