# ============================================================================
# place_repair.tcl  Wire and setup repair of the legalized top
# ============================================================================

# The stock place stage repairs only slew, capacitance and fanout, and it
# leaves the configuration bus and the broadcast to the far tiles as single
# nets 300 um long. Repeaters go in every 100 um first. Those that land over
# a tile move into the spine when legalized, so the setup repair runs on the
# legal placement and is legalized again. New buffers that land in or beside
# a fence join it before each legalization.
set fence_fill [file join [file dirname [info script]] fence_fill.tcl]

# The SDC that ORFS carries from synthesis predates the scan flip-flops, so
# it lacks the exceptions on their SI pins. Reading the project's SDC again
# keeps the shift paths out of the setup repair.
read_sdc $::env(PSE_SDC)

estimate_parasitics -placement
repair_design -max_wire_length 100
source $fence_fill
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

estimate_parasitics -placement
repair_timing_helper -setup
source $fence_fill
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
