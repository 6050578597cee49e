# ============================================================================
# eco_last.tcl  Last hold and slew repairs on the routed database
# ============================================================================

# Run twice by ORFS's 'run' target (flow/top.mk) after the SLVT step, on
# the database that it wrote. The 'list' pass extracts the routed wires and
# reads, at every corner:
#
#   - each register input whose hold slack is under ECO_LAST_HOLD_MARGIN_PS:
#     it gets one hold buffer (ECO_LAST_HOLD_CELL) at its pin, two where the
#     miss is larger than one buffer's delay at the fast corner, while the
#     setup slack at the pin keeps ECO_LAST_SETUP_KEEP_PS after them;
#   - each signal net with a pin over ECO_LAST_SLEW_LIMIT_PS less
#     ECO_LAST_SLEW_MARGIN percent: its driver gets a buffer
#     (ECO_LAST_SLEW_CELL) beside it that drives the net, under the same
#     setup condition.
#
# and writes its decisions to ECO_LAST_PLAN. The 'apply' pass reads ECO_IN
# afresh, since the extraction drops the router's patches from the database
# that it runs on (a detailed route after it in the same session found
# broken connections on over a thousand untouched nets), inserts the
# buffers, places only them, and routes again only the nets whose pins
# changed, around the routes of all others. The detailed route must end
# with no violation.
#
#   ECO_IN   database in RESULTS_DIR (the SLVT step's)
#   ECO_OUT  database in RESULTS_DIR (5_route.odb)
#
# The input stays as the SLVT step wrote it, so the stage repeats exactly.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  [file join $::env(RESULTS_DIR) eco_last.spef]
set plan_file $::env(ECO_LAST_PLAN)

define_process_corner -ext_model_index 0 X

proc last_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    # The port budgets count from the register nearest the mean clock
    # arrival, which the SDC picks when it is read
    read_sdc $::env(PSE_SDC)
}

proc last_report {title} {
    utl::report "ECO last: $title"
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}

if {$::env(ECO_LAST_PHASE) eq "list"} {

last_extract $spef
last_report "before repair (extracted)"

set hold_margin $::env(ECO_LAST_HOLD_MARGIN_PS)
set setup_keep  $::env(ECO_LAST_SETUP_KEEP_PS)
set hold_cell   $::env(ECO_LAST_HOLD_CELL)
set slew_cell   $::env(ECO_LAST_SLEW_CELL)
set slew_bound  [expr {$::env(ECO_LAST_SLEW_LIMIT_PS) * (100.0 - $::env(ECO_LAST_SLEW_MARGIN)) / 100.0}]

# Delay of one hold buffer at the fast corner, from its Liberty view with a
# light load: the number of buffers an endpoint takes
set hold_step $::env(ECO_LAST_HOLD_STEP_PS)

# ----------------------------------------------------------------------------
# What to repair, read at once from the extracted routes
# ----------------------------------------------------------------------------

proc setup_at {pin} {
    set worst 1e9
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc setup_through {pin} {
    set worst 1e9
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Each endpoint with its slack and the margin that it is repaired to
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    set name [get_full_name $end]
    if {![dict exists $hold_ends $name]} {
        dict set hold_ends $name [list [get_property $path slack] $hold_margin]
    }
}

# Paths that start in a hardened block are timed here through its Liberty
# view, whose clock-to-output arc holds the block's own tree; where a level
# sets ECO_LAST_BLOCK_HOLD_MARGIN_PS, their endpoints are repaired to that
# larger margin (flow/top.mk gives the reason)
if {[env_var_exists_and_non_empty ECO_LAST_BLOCK_HOLD_MARGIN_PS]} {
    set block_margin $::env(ECO_LAST_BLOCK_HOLD_MARGIN_PS)
    set block_masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set block_masters [[$inst getMaster] getName] 1
        }
    }
    set block_outputs {}
    foreach master [dict keys $block_masters] {
        lappend block_outputs {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] \
                                      -filter "direction == output"]
    }
    if {![llength $block_outputs]} {
        utl::error FLW 10 "ECO last: ECO_LAST_BLOCK_HOLD_MARGIN_PS is set and no block output was found"
    }
    set found 0
    foreach path [find_timing_paths -through $block_outputs -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $block_margin] {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} continue
        set name [get_full_name $end]
        incr found
        set slack [get_property $path slack]
        if {[dict exists $hold_ends $name]} {
            set slack [expr {min($slack, [lindex [dict get $hold_ends $name] 0])}]
        }
        dict set hold_ends $name [list $slack $block_margin]
    }
    utl::report "ECO last: [llength $block_outputs] block outputs, $found register inputs behind them\
        under $block_margin ps of hold"
}

set slew_nets {}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial]
        || [$db_net getSigType] in {CLOCK POWER GROUND}} continue
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin }
        if {[catch {expr {[get_property $pin slew_max] * 1.0}} slew]} continue
        set worst [expr {max($worst, $slew)}]
    }
    if {$driver ne "" && $worst > $slew_bound} {
        dict set slew_nets [get_full_name $net] [list [get_full_name $driver] $worst]
    }
}

utl::report "ECO last: [dict size $hold_ends] register inputs under their hold margin,\
    [dict size $slew_nets] nets over [format %.1f $slew_bound] ps of slew"

# Decisions, with setup read before any edit
set hold_plan {}
dict for {name entry} $hold_ends {
    lassign $entry slack margin
    set count [expr {($margin - $slack) > $hold_step ? 2 : 1}]
    set setup [setup_at [get_pins $name]]
    set decision [expr {$setup - 2.5 * $count * $hold_step >= $setup_keep ? "buffer" : "kept for setup"}]
    utl::report [format "  hold %s: %.2f ps, setup %.1f ps, %d buffer(s): %s" $name $slack $setup $count $decision]
    if {$decision eq "buffer"} { lappend hold_plan $name $count }
}
set slew_plan {}
dict for {net entry} $slew_nets {
    lassign $entry driver worst
    set setup [setup_through [get_pins $driver]]
    set decision [expr {$setup >= $setup_keep ? "buffer" : "kept for setup"}]
    utl::report [format "  slew %s (driver %s): %.1f ps, setup through it %.1f ps: %s" $net $driver $worst $setup $decision]
    if {$decision eq "buffer"} { lappend slew_plan $net $driver }
}

set file [open $plan_file w]
foreach {name buffers} $hold_plan { puts $file [list hold $name $buffers] }
foreach {net driver} $slew_plan { puts $file [list slew $net $driver] }
close $file
file delete $spef
exit
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

set hold_cell $::env(ECO_LAST_HOLD_CELL)
set slew_cell $::env(ECO_LAST_SLEW_CELL)
set hold_plan {}
set slew_plan {}
set file [open $plan_file r]
foreach line [split [read $file] "\n"] {
    if {![llength $line]} continue
    lassign $line kind a b
    if {$kind eq "hold"} { lappend hold_plan $a $b } else { lappend slew_plan $a $b }
}
close $file

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

set changed_nets {}
set new_insts {}
set count 0

proc net_of {pin_name} {
    return [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
}

# The new driver of a pin's net, placed at a given instance's location
proc place_driver_of {pin_name anchor} {
    set driver [[net_of $pin_name] getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 6 "ECO last: no driver ahead of $pin_name"
    }
    set inst [$driver getInst]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

foreach {name buffers} $hold_plan {
    set pin    [get_pins $name]
    set anchor [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set changed_nets [[net_of $name] getName] 1
    for {set i 0} {$i < $buffers} {incr i} {
        set buffer "eco_last_hold_[incr count]"
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -buffer_name $buffer -net_name ${buffer}_net
        set inst [place_driver_of $name $anchor]
        lappend new_insts $inst
        dict set changed_nets [[net_of $name] getName] 1
        utl::report "ECO last: [$inst getName] ($hold_cell) ahead of $name"
    }
}

foreach {net driver} $slew_plan {
    set anchor [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_property $pin direction] ne "output"} { lappend loads $pin }
    }
    dict set changed_nets [[net_of $driver] getName] 1
    set buffer "eco_last_slew_[incr count]"
    insert_buffer -buffer_cell $slew_cell -load_pins $loads \
        -buffer_name $buffer -net_name ${buffer}_net
    set inst [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    if {$inst eq "NULL"} {
        utl::error FLW 7 "ECO last: no buffer on $net"
    }
    set inst [$inst getInst]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    dict set changed_nets [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName] 1
    dict set changed_nets [[net_of $driver] getName] 1
    utl::report "ECO last: [$inst getName] ($slew_cell) drives $net for $driver"
}

if {![llength $new_insts]} {
    utl::report "ECO last: nothing to repair"
    global_route -end_incremental -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]
    exit
}

# Only the new buffers move: every other instance is locked while the
# legalizer runs, and placed again after it
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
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

# The changed nets lose their wires and are routed again around the others.
# So do the clock nets with a non-default rule: in the clean build of
# commit 2365ced, 88 of the 92 violations that this route could not clear
# in 64 iterations lay on the kept wires of such nets, against the supply
# rails on M1 and M2, where the route stage had left them clean.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}
set destroyed 0
dict for {name one} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "ECO last: [llength $new_insts] buffers, [dict size $changed_nets] nets changed,\
    $destroyed wires destroyed"

global_route -end_incremental \
    -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_last.rpt]

# The route can stop on a pin without an access point (DRT-1231) on a net
# that kept its wires, as at u_compact.c2_patch[855] in the same build, or
# end with violations that it cannot clear. The nets named in either lose
# their wires, and the route starts again from their global routes, three
# times at most.
proc destroy_wire {net reason} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    utl::report "ECO last: wires of [$net getName] destroyed ($reason)"
}

set drc_report [file join $::env(REPORTS_DIR) 5_6_eco_last_drc.rpt]
set route_starts 0
while 1 {
    incr route_starts
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$message ne "DRT-1231" || ![llength $pins] || $route_starts >= 3} {
            utl::error FLW 12 "ECO last: detailed routing stopped ($message)"
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 13 "ECO last: no instance for $pin"
            }
            destroy_wire [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] \
                "$pin has no access point"
        }
        continue
    }
    set violations [detailed_route_num_drvs]
    if {$violations == 0} break
    if {$route_starts >= 3} {
        utl::error FLW 8 "ECO last: detailed routing left $violations violations"
    }
    set file [open $drc_report]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    foreach name $nets {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            destroy_wire $net "in a violation"
        }
    }
}


filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
    utl::error FLW 9 "ECO last: the design has unrouted nets"
}

orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]

file delete $spef
last_extract $spef
last_report "after routing (extracted)"
file delete $spef
