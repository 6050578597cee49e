# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

# Run by ORFS's 'run' target (flow/tile.mk, flow/top.mk), which sets the
# platform's variables. It reads the routed and filled database of the route
# stage, extracts its wires, repairs setup and hold against the extracted
# parasitics, places the new and resized cells without moving any other,
# routes again only the nets whose pins changed, fills and writes the
# database that the finish stage reads:
#
#   ECO_IN   database in RESULTS_DIR (5_3_fillcell.odb)
#   ECO_OUT  database in RESULTS_DIR (5_route.odb)
#
# The input stays as the route stage wrote it, so the stage repeats exactly.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

# Port budgets from the built tree, as in every stage after it
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  [file join $::env(RESULTS_DIR) eco_in.spef]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, at every corner
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc eco_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    eco_read_spef $spef
}

proc eco_report {title} {
    utl::report "ECO $title"
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -digits 2
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}

eco_extract $spef
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read: again, now with the extracted wires,
# as sign-off reads it
read_sdc $::env(PSE_SDC)
eco_report "before repair (extracted)"
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Snapshot of the routed netlist
# ----------------------------------------------------------------------------

# Each instance's master and place, and each net's pins
proc eco_snapshot {block} {
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
# A level's own moves before the repairs, such as the top's delay line in
# its feed channel (flow/top/eco_spread.tcl); every net is routed again
# below
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
    source $::env(ECO_PRE_REPAIR_TCL)
}
lassign [eco_snapshot $block] insts_before nets_before

# As in the flow's own repairs
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The resizer's buffer moves read the global routes. Where the level lets
# the ECO's global routes end congested (ECO_GRT_ALLOW_CONGESTION, below),
# the incremental routes that the repairs update may be congested too: in
# trial y of release 1.1's top, the wire and slew repair stopped the ECO
# after 245 buffers (GRT-0232) on a database whose own global route had
# ended with no overflow. Every wire is routed again below, from a global
# route of all nets.
set incremental_args {}
if {[env_var_exists_and_non_empty ECO_GRT_ALLOW_CONGESTION] && $::env(ECO_GRT_ALLOW_CONGESTION)} {
    lappend incremental_args -allow_congestion
}
global_route -start_incremental {*}$incremental_args

# Sign-off reads a few ps worse than the flow's extraction, so the repair
# keeps the flow's margins
estimate_parasitics -global_routing
eco_read_spef $spef
# Slew and capacitance first where the level asks for it (the top's long
# nets between placement buffers outgrew the global route's estimate),
# with margins in percent. A wire limit in um also buffers the long nets
# whose repeaters the legalizer moved off a tile into a channel: their slew
# after the ECO's new routes came out higher than before it (top run 7, six
# such nets up to 541 ps against 320).
if {[env_var_exists_and_non_empty ECO_DESIGN_MARGIN]} {
    set design_args [list -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)]
    if {[env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH]} {
        lappend design_args -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
    }
    repair_design {*}$design_args -verbose
}
# Clock pins that take one buffer each before the repair, where the level
# names them: the clock gate of a branch whose port registers the tree
# clocked too far ahead of the mean arrival for the port-skew bound
if {[env_var_exists_and_non_empty ECO_ALIGN_PINS]} {
    set align_count 0
    foreach label $::env(ECO_ALIGN_PINS) {
        set pin [get_pins $label]
        if {![llength $pin]} {
            utl::error FLW 3 "ECO: no clock pin matches $label"
        }
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set buffer "eco_align_[incr align_count]"
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
            -buffer_name $buffer -net_name ${buffer}_net
        # The buffer is the new driver of the gate's clock pin, whatever
        # name the resizer gave it
        set cell [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$cell eq "NULL" || [set cell [$cell getInst]] eq $sink} {
            utl::error FLW 4 "ECO: no buffer ahead of $label"
        }
        $cell setLocation {*}[$sink getLocation]
        $cell setPlacementStatus PLACED
        utl::report "ECO clock alignment: [$cell getName] ([[$cell getMaster] getName]) ahead of $label"
    }
    estimate_parasitics -global_routing
    eco_read_spef $spef
}

# Useful skew where the level asks for it: each register whose clock pin
# matches ECO_LATE_PINS moves later, one buffer at its clock pin a round,
# while it stays ECO_LATE_PS after the mean arrival of its clock's registers
# at the slow corner, less a buffer's delay, and every path that it starts
# keeps ECO_LATE_KEEP_PS of setup slack. Timed on the extracted wires, so
# the port-skew bound holds as sign-off measures it.
if {[env_var_exists_and_non_empty ECO_LATE_PINS]} {
    set late_limit $::env(ECO_LATE_PS)
    set late_keep  [expr {[env_var_exists_and_non_empty ECO_LATE_KEEP_PS] ? $::env(ECO_LATE_KEEP_PS) : 60.0}]
    set late_count 0
    for {set round 0} {$round < 4} {incr round} {
        lassign [::clock_arrival::measure clk_core] name pins means
        set mean [dict get $means slow]
        set moved 0
        dict for {pin corners} $pins {
            set label [sta::get_full_name $pin]
            set match 0
            foreach pattern $::env(ECO_LATE_PINS) { if {[string match $pattern $label]} { set match 1 } }
            set internal 0
            if {[env_var_exists_and_non_empty ECO_SKEW_PINS]} {
                foreach pattern $::env(ECO_SKEW_PINS) { if {[string match $pattern $label]} { set internal 1 } }
            }
            if {!$match && !$internal} continue
            set offset [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
            set out [find_timing_paths -from [get_pins $label] -path_delay max -group_path_count 1]
            set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e9}]
            if {$match} {
                utl::report [format "ECO useful skew, round %d: %s at %.1f ps from the mean, launched paths %.1f ps" $round $label $offset $out_slack]
                if {$offset > $late_limit - 20.0 || $out_slack < $late_keep} continue
            } else {
                # An internal register (ECO_SKEW_PINS) has no port-skew
                # bound: it moves while its own data pins miss the setup
                # margin and the paths that it launches keep theirs
                # (the least over the path groups: the first group that
                # find_timing_paths returns need not be the worst)
                set data [get_pins -of_objects [get_cells -of_objects [get_pins $label]] -filter "direction == input"]
                set in_slack 1e9
                foreach path [find_timing_paths -to $data -path_delay max -group_path_count 1] {
                    set in_slack [expr {min($in_slack, [get_property $path slack])}]
                }
                foreach path [find_timing_paths -from [get_pins $label] -path_delay max -group_path_count 1] {
                    set out_slack [expr {min($out_slack, [get_property $path slack])}]
                }
                utl::report [format "ECO useful skew, round %d: %s, captured paths %.1f ps, launched paths %.1f ps" $round $label $in_slack $out_slack]
                if {$in_slack >= $::env(SETUP_SLACK_MARGIN) || $out_slack < $late_keep} continue
            }
            set sink [sta::sta_to_db_inst [get_cells -of_objects [get_pins $label]]]
            set buffer "eco_late_[incr late_count]"
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $label] \
                -buffer_name $buffer -net_name ${buffer}_net
            set cell [$block findInst $buffer]
            if {$cell ne "NULL"} {
                $cell setLocation {*}[$sink getLocation]
                $cell setPlacementStatus PLACED
            }
            incr moved
        }
        if {!$moved} break
        estimate_parasitics -global_routing
        eco_read_spef $spef
    }
    utl::report "ECO useful skew: $late_count buffers"
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap

# Hold buffers go where the paths through them keep ECO_HOLD_SETUP_MARGIN
# of setup (0 when unset), since the routes that follow cost setup. In the
# second checkout of commit 9836b02 the top's repair put a 39 ps hold
# buffer behind u_cand_in.c0_at_least[7], for the drop counter's
# late-clocked registers, and one behind u_cand_in.c0_sow; the paths
# through them to u_ready.cand_ready and u_cfg_core.drop_count then missed
# setup by up to 15.7 ps in sign-off. With that margin, the same checkout's
# repair left every hold path at 8.75 ps or more, and after the routes the
# scan input of u_cfg_core.drop_count[0] read -13.89 ps: ECO_HOLD_MARGIN,
# where the level sets it, replaces the flow's hold margin here.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_args [list -hold_margin $hold_margin]
if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN]} {
    lappend hold_args -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
}
repair_timing -hold {*}$hold_args

# Only new and resized cells move. Every other instance is locked while the
# legalizer runs and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

lassign [eco_snapshot $block] insts_after nets_after

set changed_insts {}
dict for {name record} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $record} {
        lappend changed_insts $name
    }
}
set removed_insts 0
dict for {name record} $insts_before {
    if {![dict exists $insts_after $name]} { incr removed_insts }
}

set changed_nets {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
    }
}

# The incremental route only routes the changed nets around the others,
# which keep their routes. Where the repair packed many buffers (942 slew
# and wire buffers in 691 nets in the clean build of commit 316e4d6), it
# ended with overflow and stopped the ECO (GRT-0116), while every wire is
# destroyed below and all nets are routed again from a global route of
# their own. So the incremental route may end congested (GRT-0115); the
# full global route below fails on any overflow unless the level allows it
# there, and then its detailed route must end clean. The report file that
# the incremental route is given stayed unwritten in that build's ECO.
global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_incremental.rpt]

# The repair has already destroyed the wires of the nets that it changed.
# A detailed route that kept the other wires, with global routes for the
# changed nets only, reached 773,631 violations at 80% of its first pass on
# the tile and was stopped; the route stage's first pass ended at 8,436.
# So every signal wire goes, and the nets are routed again from a global
# route of all of them, as in the route stage.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "ECO: [llength $changed_insts] new, resized or moved instances,\
    $removed_insts removed, [dict size $changed_nets] nets changed,\
    $destroyed wires destroyed"

pin_access
set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) :
    "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
# Where the level sets ECO_GRT_ALLOW_CONGESTION, this global route may end
# with overflow, which is reported, and the detailed route below must still
# end with no violation. In the clean build of commit 9836b02 with the
# top's ECO of commit 48d6d62, it ended with 39 overflow, each one track in
# a gcell on M2, M4 or M6 among the candidate port's pins at the west edge,
# after 30 congestion iterations.
if {[env_var_exists_and_non_empty ECO_GRT_ALLOW_CONGESTION] && $::env(ECO_GRT_ALLOW_CONGESTION)} {
    lappend grt_args -allow_congestion
}
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt] {*}$grt_args

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

set violations [detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1 "ECO: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    utl::error FLW 2 "ECO: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The extraction drops the router's patches, so the database is written
# before it
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]

file delete $spef
eco_extract $spef
eco_report "after routing (extracted)"
file delete $spef
