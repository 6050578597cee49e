# ============================================================================
# cts_post.tcl  Port budgets from the built tree, then timing repair
# ============================================================================

# The SDC counts port budgets from the mean clock arrival at the registers,
# which it can only find once the tree exists. ORFS has unset SDC_FILE by
# this stage, so the path comes under the project's own name.
# Leaf nets of the free clock in the tile reached registers 130 um apart,
# whose clock slew then broke the sign-off limit of 60 ps at the typical
# corner. Long clock wires get a buffer.
repair_clock_nets -max_wire_length 40

# A level may give registers on clock branch nets a leaf buffer of their own
if {[info exists ::env(PSE_CLOCK_LEAVES_TCL)] && $::env(PSE_CLOCK_LEAVES_TCL) ne ""} {
    source $::env(PSE_CLOCK_LEAVES_TCL)
}

# A level may move its port registers to the mean arrival here
if {[info exists ::env(PSE_PORT_ALIGN_TCL)] && $::env(PSE_PORT_ALIGN_TCL) ne ""} {
    source $::env(PSE_PORT_ALIGN_TCL)
}

set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min

# Setup and hold, with a level's own arguments
repair_timing_helper {*}[expr {[info exists ::env(PSE_CTS_REPAIR_ARGS)] ? $::env(PSE_CTS_REPAIR_ARGS) : ""}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
