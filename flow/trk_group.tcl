# floorplan
# Core from standard cells (scan flops counted) and macros at 52%, in the shape of the
# first estimate of 1300 x 1150 um.
set CORE_UTILIZATION 52
set CORE_ASPECT_RATIO [expr {1150.0 / 1300.0}]
set CORE_MARGIN 10
set DIE_AREA {}
# placed utilization, repair buffers included
set UTILIZATION_RANGE {50 58}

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
# layer, width and pitch of the straps; TopMetal1 straps are the partition's supply pins
set PDN_RAIL_WIDTH 0.44
set PDN_STRAPS {
    {TopMetal1 5.0 75.6}
}
set PDN_CONNECTS {
    {Metal1 TopMetal1}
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
