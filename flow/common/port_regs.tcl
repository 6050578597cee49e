# ============================================================================
# port_regs.tcl  Registers on port paths and their clock offsets
# ============================================================================

# Shared by the top's port alignment after the tree (flow/top/port_align.tcl)
# and the Vt step after routing (flow/common/eco_vt.tcl). Needs the SDC read,
# propagated clocks and /opt/signoff/sdc.tcl for ::clock_arrival::measure.

# Names of the instances that start or end a timed port path. The scan
# inputs are left out: their paths are false in functional mode. scan_en,
# test_mode and rst_core_n carry no input delay. PORT_REG_INPUTS names the
# inputs of a level other than the top.
proc port_register_insts {} {
    set insts {}
    set patterns {cand_* tok_credit h* rst_fab_n}
    if {[info exists ::env(PORT_REG_INPUTS)] && $::env(PORT_REG_INPUTS) ne ""} {
        set patterns $::env(PORT_REG_INPUTS)
    }
    set inputs [get_ports $patterns]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} continue
        dict set insts [string range $name 0 [expr {$slash - 1}]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} continue
        dict set insts [string range $name 0 [expr {$slash - 1}]] 1
    }
    return $insts
}

# {clock pin name, offset in ps}: each port register's arrival at the
# corner less its clock's mean
proc port_offsets {clock insts corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} { error "port_align: no arrival of $clock at corner $corner" }
    set mean [dict get $means $corner]
    set offsets {}
    dict for {pin corners} $pins {
        set label [sta::get_full_name $pin]
        set inst [string range $label 0 [expr {[string last / $label] - 1}]]
        if {![dict exists $insts $inst]} continue
        dict set offsets $label [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
    }
    return $offsets
}
