# ============================================================================
# common.tcl  Procs shared by the hand-off sessions
# ============================================================================

# Output of a script as a string. Unlike with_output_to_variable, the script
# runs in the caller's scope and its errors are passed on.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    return $text
}

# Drivers without parasitics are allowed only on nets with no load, such as
# the tree's dummy loads and unread inputs. Returns the number left out.
proc check_annotation {what} {
    set text [captured { report_parasitic_annotation -report_unannotated }]
    set lines [split [string trim $text] \n]
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
        error "$what: no annotation report: [lindex $lines 0]"
    }
    set loaded {}
    foreach name [lrange $lines 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        error "$what: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    if {![regexp {Found 0 partially} $text]} {
        error "$what: partially annotated drivers: [lindex $lines end]"
    }
    return $count
}

# Clock latency of each register of a clock, midway between early and
# late, for the rise and fall at its clock pin: {pin {rise time fall time}},
# in seconds. A path's arrival counts from its own edge at the clock source,
# which for a fall is half a period on. Hardened macros are no registers of
# the level. An edge that does not arrive is left out.
proc register_arrivals {clock} {
    sta::worst_slack_cmd max
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    set source [sta::find_clock $clock]
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        if {[get_property [$pin instance] ref_name] in $macros} continue
        set vertex [lindex [$pin vertices] 0]
        dict set found [get_full_name $pin] {}
        foreach edge {rise fall} {
            set times {}
            foreach side {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
                if {$path eq "NULL" || ![regexp {([v^]) \(clock} [$path tag] -> mark]} continue
                lappend times [expr {[$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            }
            if {[llength $times] == 2} {
                dict set found [get_full_name $pin] $edge [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            }
        }
    }
    return $found
}

# Mean of one edge's arrivals over the registers that it reaches, in ps
proc mean_edge_arrival {arrivals edge} {
    set times {}
    dict for {pin edges} $arrivals {
        if {[dict exists $edges $edge]} {
            lappend times [dict get $edges $edge]
        }
    }
    if {![llength $times]} {
        error "no register has a $edge arrival"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}
