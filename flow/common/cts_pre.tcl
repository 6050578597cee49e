# ============================================================================
# cts_pre.tcl  Clock wire parasitics ahead of the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19, so the stock figure overbuilds the tree.
set_wire_rc -clock -layer M5
