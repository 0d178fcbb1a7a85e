# release 1.4 of the top: release 1.0's floorplan, pins, grid and routing settings, with the
# changes below
source [file dirname [info script]]/madoc_trk.tcl
set level madoc_trk

# clock tree
# leaves sized for a slew of 200 ps at the slow corner, as in the partition
set CTS_MAX_SLEW 0.2
set CTS_CLUSTER_DIAMETER 100
# The faster tree needs delay cells ahead of it to keep the SRAMs' planned offset.
set CTS_TREE_DELAY sg13g2_dlygate4sd1_1

# scan
# Chains take their registers leaf by leaf once the tree stands. In run T10 the links between
# leaves met hold by under 0.1 ns at global routing wherever they missed it (72 of 72 scan inputs
# that hold repair padded there lay on a link between two leaves, none on a link within one).
set SCAN_LEAF_ORDER 1

# decap
# five times the capacitance switched in a cycle at release 1.4's estimate of 23.3 mW for the top's
# own logic
set DECAP_TARGET 610
