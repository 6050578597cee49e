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
