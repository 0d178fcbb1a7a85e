# release 1.4 of the partition: release 1.0's floorplan, pins, grid and routing settings, with the
# changes below
source [file dirname [info script]]/trk_group.tcl
set level trk_group

# clock tree
# Leaves aim at 200 ps at the slow corner in place of the libraries' 84 ps, so that each leaf drives
# its eight registers with a smaller cell, and sink clusters may span 100 um. On release 1.0's
# placement a tree for 180 ps took the clock cells from 1,558 to 1,071, and on release 1.4's it cut
# the tree's power from 8.46 to 7.28 mW, 0.17 mW short of the goal; 200 ps cuts it further. Sign-off
# allows 150 ps at the typical corner.
set CTS_MAX_SLEW 0.2
# Leaves take up to 12 registers within 150 um. On run G9's placement the clock cells drew 6.53 mW
# at the slow corner with 8 registers within 100 um, and 5.81 mW with 12 within 150 um, from 973
# clock cells in place of 1,084: fewer leaves mean fewer levels above them, while the registers'
# own pins and leaf wires stay. The register arrivals then spread over 0.18 ns against 0.08 ns,
# well inside the specification's 0.7 ns across partitions.
set CTS_CLUSTER_SIZE 12
set CTS_CLUSTER_DIAMETER 150
# Within 0.1 ns of skew the tree builder balanced release 1.5's placement to 75 ps with larger cells
# (28 sg13g2_buf_16 and 80 sg13g2_buf_8 against 7 and 29 in release 1.4's tree), 4.66 mW of clock
# power against 3.86 mW by the timer at the slow corner, and it reported that no tree with skew on
# purpose fitted. Within 0.3 ns it keeps such a tree, as release 1.4's was (170 ps), with 198 ps and
# 3.79 mW. The specification allows 0.7 ns across partitions.
set CTS_MAX_SKEW 0.3
# The faster tree needs delay cells ahead of it to keep the SRAMs' planned offset.
set CTS_TREE_DELAY sg13g2_dlygate4sd1_1

# decap
# five times the capacitance switched in a cycle at release 1.4's estimate of 36.2 mW
set DECAP_TARGET 945
