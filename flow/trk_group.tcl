# floorplan
# The outline was frozen with the RTL at 1273.92 x 1134.00 um. It was derived from the standard
# cells (scan flops counted) and macros at 48%, which left the routed partition near 51% of the
# core (plan, Outline at RTL freeze).
set DIE_AREA {1273.92 1134.00}
set CORE_UTILIZATION 48
set CORE_MARGIN 10
# placed utilization, repair buffers included
set UTILIZATION_RANGE {46 52}

# macros
# pattern, master, edge, orientation; the SRAM pins lie on the macro's south edge in R0
set MACRO_PLACE_HALO {20 20}
set MACRO_STACK_CHANNEL 40
set MACROS {
    {*u_code_ram* RM_IHPSG13_1P_256x64_c2_bm_bist north R0}
    {*u_dump_ram* RM_IHPSG13_2P_256x32_c2_bm_bist south MX}
}

# pins
# edge, stretch of that edge, ports; every partition pin faces the spine band
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4
set PIN_MIN_DISTANCE 1.92
set PIN_REGIONS {
    {bottom {west_of *u_dump_ram*} {core_clk rst_n test_mode scan_en scan_in[*] smp_valid smp_i[*] smp_q[*] cw_valid cw_addr[*] cw_data[*]}}
    {bottom {east_of *u_dump_ram*} {dr_valid dr_addr[*] dr_data[*] ev_valid ev_chan[*] ev_bank ev_gen[*] ev_stamp[*] scan_out[*]}}
}

# power grid
# layer, width, pitch, offset of the first strap's centre and spacing within a pair; the
# TopMetal1 straps are the partition's supply pins
# A Metal5 pair lies between the rails, VSS first at the core's edge. A strap right over a rail
# blocks that rail's via stack to TopMetal1, which pdngen then reports as unjoined (PDN-0179).
set PDN_RAIL_WIDTH 0.44
set PDN_STRAPS {
    {Metal5 2.2 45.36 1.89 1.58}
    {TopMetal1 5.0 75.6}
}
set PDN_CONNECTS {
    {Metal1 TopMetal1}
    {Metal5 TopMetal1}
}
set PDN_PIN_LAYERS {TopMetal1}
set PDN_METAL5_WIDTH 2.2
set PDN_SRAM_METAL5_PITCH 20.0
set PDN_SRAM_METAL5_OFFSET 5.0
set PDN_PARTITION_CELLS {}
set PDN_PARTITION_CONNECT {}

# routing
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# scan
# the reset station must never shift, so it stays off the chains
set SCAN_DOMAINS {
    {core_clk 4}
}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_FIRST_CHAIN 0
set SCAN_EXCLUDE {*reset_sync*}
set SCAN_BAND_HEIGHT 30.24

# placement
set PLACE_DENSITY 0.60

# clock tree
# IHP's fanout limit of 8 holds on clock nets too. The SRAM clocks are fed from the root ahead
# of the tree, so that they run early by the planned offset (target and tolerance in ns).
set CTS_EARLY_PINS {*u_code_ram.u_macro/A_CLK *u_dump_ram.u_macro/A_CLK *u_dump_ram.u_macro/B_CLK}
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_MAX_SKEW 0.1
set CTS_SRAM_BUFFER sg13g2_buf_16
set CTS_SRAM_DELAY sg13g2_dlygate4sd1_1
set CTS_SRAM_OFFSET -1.0
set CTS_SRAM_TOLERANCE 0.1

# repair behind the tree
set SETUP_SLACK_MARGIN 0.05
set HOLD_SLACK_MARGIN 0.1
set HOLD_BUFFER_PERCENT 8

# global route and antennas
# Metal2 is kept light because crowding it slows detailed routing most.
set GLOBAL_ROUTE_ADJUSTMENTS {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 30

# decap
# cell capacitance in pF at the typical corner, and five times the capacitance that the level
# switches in a cycle at 38.3 mW (plan, Decoupling)
set DECAP_CELLS {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set DECAP_TARGET 1000

# finishing
# Fill after routing is plain, because decap cells added beside routed wires break rule M1.b.
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
