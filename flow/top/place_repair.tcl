# ============================================================================
# place_repair.tcl  Setup repair of the legalized top
# ============================================================================

# The stock place stage repairs only slew, capacitance and fanout. The top's
# long spine nets are timed here already, so that the placed database meets
# the setup target before the clock tree. New buffers that land in a fence
# join it before legalization.
estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] fence_fill.tcl]
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
