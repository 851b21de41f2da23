# leaf clusters that the tree builder spread too wide. Its clusters are not held to their diameter:
# clknet_leaf_11_clk_regs drove 14 registers at x 19 to 25 um and six at x 49 to 61 um from a BUFx8 at x 32.3 um,
# and read 78.6 ps of clock slew at TT against 60 on the first make signoff (runs/release_1.rst). Smaller clusters
# did not cure it: 16 sinks within 20 um left leaves 34.7 um wide, 12 within 15 um left 28.0 um, and both raised
# the tree's skew before repair from 88.8 to 96.0 and 97.7 ps. Registers far from their leaf move to a nearer leaf,
# and a leaf still spread over two groups gets a second buffer for the far one
source flow/lib/clock_leaves.tcl
move_far_sinks 15.0
split_wide_leaves 25.0
