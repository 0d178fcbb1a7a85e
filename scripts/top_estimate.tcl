set ::clock_tree_built 1
source flow/load.tcl

# wires from the placement, for flat timing until the top has its own extraction
set out $::env(TARGETS_OUT)
file mkdir $out
estimate_parasitics -placement -spef_file $out/top_estimate.spef
write_verilog $out/top_estimate.v
puts "top estimate from $results/$::env(FLOW_INPUT).odb"
