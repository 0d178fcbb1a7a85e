set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef $::env(IMAGE_LEF) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 1.0 $::env(IMAGE_FILE)
