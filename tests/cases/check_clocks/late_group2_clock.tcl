# deliberately bad layout: six delay cells in front of the core_clk pin of u_group2 make its
# registers late against the rest of the design
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(CASE_BLOCK_LEF)
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pin [[$block findInst u_group2] findITerm core_clk]
set box [$pin getBBox]
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $master late_clock$index]
    $cell setLocation [$box xMin] [expr {[$box yMin] - 20000 - 3780 * $index}]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_clock$index]
    [$cell findITerm A] connect [$pin getNet]
    [$cell findITerm X] connect $net
    $pin disconnect
    $pin connect $net
}
write_db $::env(CASE_OUTPUT)
