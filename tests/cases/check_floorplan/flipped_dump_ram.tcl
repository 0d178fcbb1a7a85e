# deliberately bad layout: the dump buffer is turned to R0, so its pins face the die edge
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_dump_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
