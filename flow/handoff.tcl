# parasitics of a routed level for the hand-off, from its final DEF
# The extraction runs once with the kit's nominal rules and is written as the typical corner.
# spef_corners.py scales its capacitance for the slow and fast corners.
foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set level [[ord::get_db_block] getName]

# via resistance
# The technology LEF gives each cut's resistance only in its via rules, and extraction reads it
# from the cut layer, so the rule's value is copied onto the layer. Cont is inside the cells.
foreach rule [[ord::get_db_tech] getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer_rule [$rule getViaLayerRule $index]
        set layer [$layer_rule getLayer]
        if {[$layer getType] eq "CUT" && [$layer_rule hasResistance]} {
            $layer setResistance [$layer_rule getResistance]
            puts "cut [$layer getName]: [$layer_rule getResistance] ohm"
        }
    }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $::env(HANDOFF_OUT)
write_spef $::env(HANDOFF_OUT)/${level}_typ.spef
