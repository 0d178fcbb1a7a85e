# release 1.4 of the top: release 1.0's floorplan, pins, grid and routing settings, with the
# changes below
source [file dirname [info script]]/madoc_trk.tcl
set level madoc_trk

# clock tree
# leaves sized for a slew of 200 ps at the slow corner, as in the partition
set CTS_MAX_SLEW 0.2
# Leaves take up to 12 registers within 150 um, as in the partition. At the CTS stage of a release
# 1.4 placement of the top, this took the clock cells from 1,817 to 1,354, the cell area from
# 625,342 to 615,455 um2 and the clock cells' power from 3.53 to 3.19 mW (slow corner, placement
# parasitics, default activity), with the register arrivals over 0.149 ns against 0.128 ns and
# setup at +0.85 ns against +0.92 ns.
set CTS_CLUSTER_SIZE 12
set CTS_CLUSTER_DIAMETER 150
# The faster tree needs delay cells ahead of it to keep the SRAMs' planned offset.
set CTS_TREE_DELAY sg13g2_dlygate4sd1_1
# The clock multiplexers stay single. In a build of release 1.4 the tree builder copied
# u_samp_clock_mux to drive part of the samp_clk tree, and that copy fed its registers ahead of the
# delay cells that align samp_clk with core_clk, 1.56 ns before the mean arrival of the sample port
# registers against 0.75 ns allowed.
set CTS_KEEP_GATES {u_core_clock_mux.u_cell u_samp_clock_mux.u_cell}

# timing repair
# Sign-off read the top's setup slack 0.14 ns below the flow's own figure at the end of a release
# 1.4 build (+0.589 against +0.73 ns), and with the leaves above a path of the loop engine ended
# the flow at +0.10 ns, where repair aimed at +0.05 ns. Repair after the tree and on global routes
# therefore aims at +0.3 ns, so that sign-off keeps the goal of +0.15 ns. An aim of +0.5 ns put
# 1,578 buffers into the tree stage for 41 ends and left 355 routing faults over the coefficient
# SRAMs. Release 1.5's loop engine, with 62 registers more, took 1,418 buffers at +0.3 ns and left
# 347 faults there on TopMetal1, so repair aims at +0.2 ns.
set SETUP_SLACK_MARGIN 0.2
# Release 1.5's loop engine took the top 2,170 um2 over its goal of 660,000 um2 (run T13) with +0.95
# ns of setup at sign-off, so the slack above +0.6 ns goes back as smaller cells on the global routes.
# Above +0.4 ns the routed loop engine kept +0.17 ns, where the multiplier's operand select had lost
# its drive.
set RECOVER_SLACK 0.6

# routed repair
# In run T13 a gate and its load lay on either side of the loop state SRAM, and the wire round the
# macro gave a slew of 2.514 ns where the libraries allow 2.507 ns.
set ROUTED_DESIGN_REPAIR 1
# In the build after that, one leaf of the tree drove a register on either side of u_coef_ram1, and
# the routed wire round the macro gave 0.275 ns at the slow corner and 174 ps at the typical one,
# where sign-off allows 150 ps. Leaves over 0.22 ns at the slow corner take a larger cell.
set CLOCK_LEAF_SLEW 0.22

# scan
# Chains take their registers leaf by leaf once the tree stands. In run T10 the links between
# leaves met hold by under 0.1 ns at global routing wherever they missed it (72 of 72 scan inputs
# that hold repair padded there lay on a link between two leaves, none on a link within one).
set SCAN_LEAF_ORDER 1

# decap
# five times the capacitance switched in a cycle at release 1.4's estimate of 23.3 mW for the top's
# own logic
set DECAP_TARGET 610
