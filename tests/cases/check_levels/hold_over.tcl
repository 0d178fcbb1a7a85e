# deliberately bad layout: delay cells named as the flow names those ahead of partition pins,
# 9% of the standard cell area
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set size [expr {[$delay getWidth] * double([$delay getHeight]) / ($dbu * $dbu)}]
set count [expr {int(ceil(0.09 * $cell_area / (1 - 0.09) / $size))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $delay partition_delay$index
}
puts "added $count delay cells"
write_db $::env(CASE_OUTPUT)
