+incdir+tb
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/trk_pkg.sv
rtl/trk_sram_sp_256x64.sv
rtl/trk_sram_tp_256x32.sv
rtl/trk_clock_gate.sv
rtl/trk_sync.sv
rtl/trk_reset_sync.sv
rtl/trk_engine.sv
rtl/trk_code_store.sv
rtl/trk_dump_store.sv
rtl/trk_group.sv
tb/trk_group_tb.sv
