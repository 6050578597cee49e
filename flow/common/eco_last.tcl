# ============================================================================
# eco_last.tcl  Last hold and slew repairs on the routed database
# ============================================================================

# Run twice by ORFS's 'run' target (flow/top.mk) after the SLVT step, on
# the database that it wrote. The 'list' pass extracts the routed wires and
# reads, at every corner:
#
#   - where ECO_LAST_RECOVER is 1, hold buffers on setup paths under
#     ECO_LAST_SETUP_KEEP_PS that the hold paths through them no longer
#     need: they go where every such path keeps ECO_LAST_HOLD_MARGIN_PS and
#     two buffer delays more at the fast corner, one a round;
#   - where ECO_LAST_LATE_PINS is set, each register clock pin that it
#     matches, whose register's setup slack is under ECO_LAST_SETUP_KEEP_PS:
#     a delay buffer (ECO_LAST_LATE_CELL) ahead of the pin, while the hold
#     slack into the register keeps the hold margin and two buffer delays
#     more, and the setup of the paths that it starts keeps
#     ECO_LAST_SETUP_KEEP_PS and twice the cell's delay more;
#   - where ECO_LAST_SWAP_MARGIN_PS is set, the data cells of register
#     paths under that setup slack take their SLVT twins, where the hold
#     paths through each keep the hold margin and two buffer delays more;
#   - each register input whose hold slack is under ECO_LAST_HOLD_MARGIN_PS:
#     it gets hold buffers (ECO_LAST_HOLD_CELL) at its pin, as many as the
#     miss takes at one buffer's delay at the fast corner
#     (ECO_LAST_HOLD_STEP_PS) each, ECO_LAST_HOLD_MOST at most, while the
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
# With ECO_LAST_CLOCK_ONLY=1 the stage edits a clock branch alone: the list
# pass takes the repeaters of ECO_LAST_CLOCK_BYPASS out of their nets and
# gives those of ECO_LAST_CLOCK_SLVT their SLVT twins, and the apply pass
# routes the changed nets. flow/top.mk runs that pass first, and the hold
# and slew repairs on its routed result.
#
# The input stays as the step before wrote it, so the stage repeats exactly.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] procs.tcl]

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

# A buffer out of its net: its loads move to its input's net, and the
# buffer and its output net go. Gives the input net.
proc unbuffer {inst} {
    set in_net  [[lindex [input_iterms $inst] 0] getNet]
    set out_net [[output_iterm $inst] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        utl::error FLW 14 "ECO last: [$inst getName] cannot be taken out"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $in_net
}

# Hold buffers that a repair put in: the timing repair's and this stage's
proc is_hold_buffer {name} {
    return [regexp {(^|/)(hold[0-9]+|eco_last_hold_[0-9]+)$} $name]
}

if {$::env(ECO_LAST_PHASE) eq "list"} {

# A clock branch alone: the plan, with no timing read
if {[env_var_exists_and_non_empty ECO_LAST_CLOCK_ONLY]} {
    set file [open $plan_file w]
    foreach name [expr {[info exists ::env(ECO_LAST_CLOCK_BYPASS)] ? $::env(ECO_LAST_CLOCK_BYPASS) : ""}] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_repeater $inst]} {
            utl::error FLW 15 "ECO last: $name is no repeater"
        }
        # Only a repeater whose input net drives it alone: the branch
        # above it keeps its loads
        set in_net [[lindex [input_iterms $inst] 0] getNet]
        if {[llength [$in_net getITerms]] != 2 || [$in_net getSigType] ne "CLOCK"} {
            utl::error FLW 16 "ECO last: $name does not stand alone on a clock net"
        }
        puts $file [list unbuffer $name]
        utl::report "ECO last: $name ([[$inst getMaster] getName]) out of [$in_net getName]"
    }
    foreach name [expr {[info exists ::env(ECO_LAST_CLOCK_SLVT)] ? $::env(ECO_LAST_CLOCK_SLVT) : ""}] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_repeater $inst]} {
            utl::error FLW 17 "ECO last: $name is no repeater"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
            utl::error FLW 18 "ECO last: $name ($master) has no SLVT twin"
        }
        puts $file [list swap $name ${base}_ASAP7_75t_SL]
        utl::report "ECO last: $name ($master) to ${base}_ASAP7_75t_SL"
    }
    close $file
    exit
}

last_extract $spef
last_report "before repair (extracted)"

# Hold buffers that setup paths under the margin no longer need
set unbuffer_plan {}
if {[env_var_exists_and_non_empty ECO_LAST_RECOVER]} {
    set keep   $::env(ECO_LAST_SETUP_KEEP_PS)
    set margin [expr {$::env(ECO_LAST_HOLD_MARGIN_PS) + 2.0 * $::env(ECO_LAST_HOLD_STEP_PS)}]
    set tried  {}
    for {set round 0} {$round < 40} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 200 \
                       -unique_paths_to_endpoint -slack_max $keep]
        # The next search frees these paths: their pins first
        set records {}
        foreach path $paths {
            set drivers {}
            foreach pin [[$path path] pins] {
                if {[$pin is_driver] && ![$pin is_top_level_port]} { lappend drivers $pin }
            }
            lappend records [list [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] [get_property $path slack] $drivers]
        }
        utl::report "ECO last: recovery round $round: [llength $records] setup paths under $keep ps"
        set removed 0
        foreach record $records {
            lassign $record start end slack drivers
            foreach pin $drivers {
                set cells [get_cells -of_objects $pin]
                set name [get_full_name $cells]
                if {![is_hold_buffer $name] || [dict exists $tried $name]} continue
                dict set tried $name 1
                set hold 1e9
                foreach hold_path [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
                    set hold [expr {min($hold, [get_property $hold_path slack])}]
                }
                set decision [expr {$hold >= $margin ? "removed" : "kept for hold"}]
                utl::report [format "  %s to %s: setup %.1f ps, hold buffer %s: hold through it %.1f ps: %s" \
                    $start $end $slack $name $hold $decision]
                if {$decision eq "removed"} {
                    unbuffer [sta::sta_to_db_inst $cells]
                    lappend unbuffer_plan $name
                    set removed 1
                    break
                }
            }
            if {$removed} break
        }
        if {!$removed} break
    }
}

set hold_margin $::env(ECO_LAST_HOLD_MARGIN_PS)
set setup_keep  $::env(ECO_LAST_SETUP_KEEP_PS)
set hold_cell   $::env(ECO_LAST_HOLD_CELL)
set slew_cell   $::env(ECO_LAST_SLEW_CELL)
set slew_bound  [expr {$::env(ECO_LAST_SLEW_LIMIT_PS) * (100.0 - $::env(ECO_LAST_SLEW_MARGIN)) / 100.0}]

# Useful skew on the extracted wires: a delay buffer ahead of late pins
set late_plan {}
set swap_plan {}
set hold_need [expr {$::env(ECO_LAST_HOLD_MARGIN_PS) + 2.0 * $::env(ECO_LAST_HOLD_STEP_PS)}]
if {[env_var_exists_and_non_empty ECO_LAST_LATE_PINS]} {
    set keep $::env(ECO_LAST_SETUP_KEEP_PS)
    set late_delay $::env(ECO_LAST_LATE_DELAY_PS)
    foreach pattern $::env(ECO_LAST_LATE_PINS) {
        foreach pin [get_pins -quiet $pattern] {
            set cell [get_cells -of_objects $pin]
            set setup 1e9
            foreach path [find_timing_paths -to $cell -path_delay max -group_path_count 1] {
                set setup [expr {min($setup, [get_property $path slack])}]
            }
            if {$setup >= $keep} continue
            set hold 1e9
            foreach path [find_timing_paths -to $cell -path_delay min -group_path_count 1] {
                set hold [expr {min($hold, [get_property $path slack])}]
            }
            set launched 1e9
            foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1] {
                set launched [expr {min($launched, [get_property $path slack])}]
            }
            set decision [expr {$hold >= $hold_need && $launched >= $keep + 2.0 * $late_delay ? "delayed" : "left"}]
            utl::report [format "ECO last: late pin %s: setup %.1f ps, hold %.1f ps, launched setup %.1f ps: %s" \
                [get_full_name $pin] $setup $hold $launched $decision]
            if {$decision eq "delayed"} { lappend late_plan [get_full_name $pin] }
        }
    }
}

# SLVT twins on register paths just under the margin
if {[env_var_exists_and_non_empty ECO_LAST_SWAP_MARGIN_PS]} {
    set records {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_LAST_SWAP_MARGIN_PS)] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} continue
        set drivers {}
        foreach pin [[$path path] pins] {
            if {[$pin is_driver] && ![$pin is_top_level_port] && [get_full_name $pin] ne [get_full_name $start]} {
                lappend drivers $pin
            }
        }
        lappend records [list [get_full_name $start] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] $drivers]
    }
    set swapped {}
    foreach record $records {
        lassign $record start end slack drivers
        set names {}
        foreach pin $drivers {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $swapped $name]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            if {[is_repeater [sta::sta_to_db_inst $cell]] && [is_hold_buffer $name]} continue
            set hold 1e9
            foreach hold_path [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
                set hold [expr {min($hold, [get_property $hold_path slack])}]
            }
            if {$hold < $hold_need} continue
            dict set swapped $name 1
            lappend swap_plan $name ${base}_ASAP7_75t_SL
            lappend names $name
        }
        utl::report [format "ECO last: %s to %s: setup %.1f ps, SLVT twins for %s" $start $end $slack \
            [expr {[llength $names] ? [join $names ", "] : "no cell"}]]
    }
}

# Delay of one hold buffer at the fast corner, from its Liberty view with a
# light load: the number of buffers an endpoint takes
set hold_step $::env(ECO_LAST_HOLD_STEP_PS)
set hold_most $::env(ECO_LAST_HOLD_MOST)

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
    set count [expr {min($hold_most, max(1, int(ceil(($margin - $slack) / double($hold_step)))))}]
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
foreach name $unbuffer_plan { puts $file [list unbuffer $name] }
foreach {name twin} $swap_plan { puts $file [list swap $name $twin] }
foreach name $late_plan { puts $file [list late $name] }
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
set unbuffer_plan {}
set swap_plan {}
set late_plan {}
set file [open $plan_file r]
foreach line [split [read $file] "\n"] {
    if {![llength $line]} continue
    lassign $line kind a b
    switch $kind {
        unbuffer { lappend unbuffer_plan $a }
        swap     { lappend swap_plan $a $b }
        late     { lappend late_plan $a }
        hold     { lappend hold_plan $a $b }
        slew     { lappend slew_plan $a $b }
        default  { utl::error FLW 19 "ECO last: unknown plan line: $line" }
    }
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
set edits 0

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

# Buffers out and twins in first, as the list pass made them
foreach name $unbuffer_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 20 "ECO last: no instance $name" }
    dict set changed_nets [[unbuffer $inst] getName] 1
    incr edits
    utl::report "ECO last: $name taken out"
}
foreach {name twin} $swap_plan {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $twin]
    if {$inst eq "NULL" || $master eq "NULL"} { utl::error FLW 21 "ECO last: no $name or $twin" }
    $inst swapMaster $master
    incr edits
    utl::report "ECO last: $name to $twin"
}

foreach name $late_plan {
    set pin    [get_pins $name]
    set anchor [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set changed_nets [[net_of $name] getName] 1
    set buffer "eco_last_late_[incr count]"
    insert_buffer -buffer_cell $::env(ECO_LAST_LATE_CELL) -load_pins $pin \
        -buffer_name $buffer -net_name ${buffer}_net
    set inst [place_driver_of $name $anchor]
    lappend new_insts $inst
    dict set changed_nets [[net_of $name] getName] 1
    utl::report "ECO last: [$inst getName] ($::env(ECO_LAST_LATE_CELL)) ahead of $name"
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

if {![llength $new_insts] && !$edits} {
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
