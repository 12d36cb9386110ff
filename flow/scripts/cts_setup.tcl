# Clock tree setup

# Estimate the tree's wires on M7, the trunk's layer. The trunk, the H-tree and the taps route on M6 and M7
# (the routing setup gives those layers to clock nets that reach no register), and the estimate reads this
# value only for such nets; leaf nets keep the signal estimate.
set_wire_rc -clock -layer M7

# Build the planned tree: trunk, H-tree, taps and one driver for each leaf, SRAM clock pins on the register tree
source [file join $::env(MCR_FLOW_DIR) scripts clock_tree.tcl]

# Chains leaf by leaf, so that only the links between leaves see the tree's skew
source [file join $::env(MCR_FLOW_DIR) scripts scan_reorder.tcl]
