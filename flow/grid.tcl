source [file dirname [info script]]/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYERS
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
foreach strap $PDN_STRAPS {
    lassign $strap layer width pitch offset spacing
    if {$offset eq ""} {
        set offset [expr {$pitch / 2}]
    }
    set pair {}
    if {$spacing ne ""} {
        set pair [list -spacing $spacing]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$pair
}
foreach layers $PDN_CONNECTS {
    add_pdn_connect -grid core -layers $layers
}

# SRAMs
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each SRAM and the
# TopMetal1 straps land on those.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $PDN_METAL5_WIDTH -pitch $PDN_SRAM_METAL5_PITCH -offset $PDN_SRAM_METAL5_OFFSET
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions, joined where the top's straps cross their supply pins
if {[llength $PDN_PARTITION_CONNECT]} {
    define_pdn_grid -name partitions -macro -cells $PDN_PARTITION_CELLS -voltage_domains CORE
    add_pdn_connect -grid partitions -layers $PDN_PARTITION_CONNECT
}

pdngen

check_supplies

save_stage 3_grid
