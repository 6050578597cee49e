# ============================================================================
# port_align.tcl  Port registers to the clock's mean arrival
# ============================================================================

# Port budgets count from the mean clock arrival of a clock's registers,
# and sign-off holds the registers on port paths to within 5% of the period
# of that mean. The top's tree reaches the candidate port at the west end
# of the spine before most of its registers (run 2: 110 ps early).
#
# Sourced after the tree is built. For each clock, the registers that start
# or end a port path and stand more than PORT_ALIGN_PS ahead of the mean at
# the slow corner get buffers on their clock pins, one buffer a round for
# each leaf net, until they are within it. Registers behind the mean are
# reported and left: a buffer can only delay.

source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set align_limit  [expr {[info exists ::env(PORT_ALIGN_PS)] ? $::env(PORT_ALIGN_PS) : 20.0}]
set align_corner slow
set align_cell   BUFx4f_ASAP7_75t_L
set align_rounds 10

# port_register_insts and port_offsets
source [file join [file dirname [info script]] .. common port_regs.tcl]

set port_insts [port_register_insts]
utl::report "Port alignment: [dict size $port_insts] registers on port paths"

for {set round 0} {$round < $align_rounds} {incr round} {
    set inserted 0
    foreach clock {clk_core clk_fab} {
        set offsets [port_offsets $clock $port_insts $align_corner]
        if {![dict size $offsets]} continue
        set values [dict values $offsets]
        utl::report [format "Port registers of %s, round %d: %d, offset from the mean %.1f to %.1f ps" \
            $clock $round [dict size $offsets] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        # Early registers by the net that clocks them
        set early {}
        dict for {label offset} $offsets {
            if {$offset >= -$align_limit} continue
            set pin [get_pins $label]
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend early $net $label
        }
        dict for {net labels} $early {
            set name "port_align_${clock}_[incr ::port_align_count]"
            insert_buffer -buffer_cell $align_cell -load_pins [get_pins $labels] \
                -buffer_name $name -net_name ${name}_net
            incr inserted
        }
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
utl::report "Port alignment: [expr {[info exists ::port_align_count] ? $::port_align_count : 0}] buffers in $round rounds"
foreach clock {clk_core clk_fab} {
    dict for {label offset} [port_offsets $clock $port_insts $align_corner] {
        if {abs($offset) > $align_limit} {
            utl::report [format "  %s %s stays %.1f ps from the mean" $clock $label $offset]
        }
    }
}

# ----------------------------------------------------------------------------
# Useful skew at the input ports
# ----------------------------------------------------------------------------

# The derates cost each port path about 70 ps (see config.mk), and the
# candidate count reaches cand_ready and the C0 pass count through 15
# levels. A register that captures a failing input path moves later, one
# buffer a round, while it stays within PORT_LATE_PS of the mean and every
# path that it starts keeps PORT_LATE_KEEP_PS of slack.
set late_limit [expr {[info exists ::env(PORT_LATE_PS)] ? $::env(PORT_LATE_PS) : 0.0}]
set late_keep  [expr {[info exists ::env(PORT_LATE_KEEP_PS)] ? $::env(PORT_LATE_KEEP_PS) : 60.0}]
set late_count 0
set late_inputs [get_ports {cand_* tok_credit}]
for {set round 0} {$late_limit > 0 && $round < $align_rounds} {incr round} {
    set offsets [port_offsets clk_core $port_insts $align_corner]
    set moved 0
    # Names first: an inserted buffer invalidates the path objects
    set endpoints {}
    foreach path [find_timing_paths -from $late_inputs -path_delay max -slack_max 0 \
                      -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
        set clock_pin ""
        foreach label [dict keys $offsets] {
            if {[string range $label 0 [expr {[string last / $label] - 1}]] eq $inst} { set clock_pin $label }
        }
        if {$clock_pin eq ""} continue
        # About one buffer's delay must still fit under the limit
        if {[dict get $offsets $clock_pin] > $late_limit - 15.0} continue
        set out [find_timing_paths -from [get_pins $clock_pin] -path_delay max -group_path_count 1]
        set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e9}]
        if {$out_slack < $late_keep} continue
        set name "port_late_[incr late_count]"
        insert_buffer -buffer_cell $align_cell -load_pins [get_pins $clock_pin] \
            -buffer_name $name -net_name ${name}_net
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}
utl::report "Port useful skew: $late_count buffers"
set failing {}
foreach path [find_timing_paths -from $late_inputs -path_delay max -slack_max 0 \
                  -group_path_count 20 -endpoint_path_count 1] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach item $failing {
    utl::report [format "  %s slack %.1f ps" {*}$item]
}

# ----------------------------------------------------------------------------
# Hold delay at the candidate input registers
# ----------------------------------------------------------------------------

# The same derates leave every candidate input about 60 ps short of hold,
# and the first hold repair put 3,300 buffers within 15 um of the west edge,
# beside the 1,100 port buffers, where global routing then overflowed.
# One delay cell on each such register's data pin, placed at the register,
# takes most of that delay into the register's fence instead. The hold
# repair after this hook mends what is left.
set hold_cell  [expr {[info exists ::env(PORT_HOLD_CELL)] ? $::env(PORT_HOLD_CELL) : ""}]
set hold_count 0
if {$hold_cell ne ""} {
    set block [ord::get_db_block]
    # Every register that a candidate input reaches with setup slack to
    # spare: the delay cell costs about 80 ps at the slow corner
    set hold_pins {}
    set hold_worst 1e9
    foreach pin [get_fanout -from [get_ports cand_*] -endpoints_only -flat -trace_arcs timing] {
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] >= 0} { set hold_worst [expr {min($hold_worst, [get_property $pin slack_min])}] }
        if {[string first / $pin_name] < 0} continue
        if {[get_property $pin slack_max] > 150.0 && [get_property $pin slack_min] < 10.0} {
            lappend hold_pins $pin_name
        }
    }
    utl::report [format "Port hold delay: %d registers to delay, worst hold slack %.1f ps" [llength $hold_pins] $hold_worst]
    foreach pin_name [lsort -unique $hold_pins] {
        set pin [get_pins $pin_name]
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name "port_hold_[incr hold_count]"
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
        set cell [$block findInst $name]
        if {$cell ne "NULL"} {
            $cell setLocation {*}[$sink getLocation]
            $cell setPlacementStatus PLACED
        }
    }
    estimate_parasitics -placement
}
utl::report "Port hold delay: $hold_count $hold_cell cells at candidate input registers"
report_worst_slack -min
