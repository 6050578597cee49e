# ============================================================================
# bad_func.sdc  A bad input for scripts/flat_timing.tcl
# ============================================================================

# The functional constraints with 600 ps of setup and 400 ps of hold
# uncertainty on clk_core: every path across the tile boundary then misses
# setup at SS and hold at FF, and the flat check must fail
# (make flat-timing-bad).

source [file join $::root constraints pse_top_func.sdc]

set_clock_uncertainty -setup 600.0 [get_clocks clk_core]
set_clock_uncertainty -hold  400.0 [get_clocks clk_core]
