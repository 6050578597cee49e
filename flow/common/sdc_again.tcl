# ============================================================================
# sdc_again.tcl  Read the SDC again with the tree built
# ============================================================================

# The SDC that ORFS writes between stages holds the port delays as numbers.
# Reading the project's SDC again keeps them counted from the tree's mean
# arrival after each repair.
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]
