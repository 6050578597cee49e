# ============================================================================
# constraints.tcl  One mode's constraints as sign-off reads them
# ============================================================================

# Used where no sign-off run of this database and SDC has written them. The
# session follows the sign-off tool's timing sessions: cell and macro
# Liberty of one corner, the final database and its parasitics, the SDC
# sourced from the repository's root with SIGNOFF_MODE, SIGNOFF_CORNER and
# SIGNOFF_ROLE set, and every clock propagated.
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)

source scripts/handoff/common.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L R SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[12\]????.lib*] {
        read_liberty $lib
    }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
}

# The case values are set only once the SDC has been read, because the SDC
# measures the mean clock arrivals as it is read. With SE held at 1 the
# ICGx1 gates pass no rising edge in OpenSTA, although they pass the clock,
# and sign-off times the registers behind them. The top's shift mode had
# counted 468 of the 3,916 clk_core registers and written 689.2 ps at SS,
# where sign-off reads 730.9 ps.
set held_cases {}
rename set_case_analysis set_case_analysis_now
proc set_case_analysis {args} {
    lappend ::held_cases $args
}
source constraints/${level}_${mode}.sdc
rename set_case_analysis {}
rename set_case_analysis_now set_case_analysis

set clocks {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
        lappend clocks [get_name $clock]
    }
}

# ============================================================================
# Checks of the measured arrivals
# ============================================================================

# Every register of each clock must have counted in its mean
set measured {}
set gates {}
foreach clock $clocks {
    set arrivals [register_arrivals $clock]
    set reached 0
    dict for {pin edges} $arrivals {
        if {![dict exists $edges rise]} continue
        incr reached
        set vertex [lindex [[get_pins $pin] vertices] 0]
        foreach step [[sta::vertex_worst_arrival_path_rf $vertex rise max] pins] {
            if {[get_name $step] eq "GCLK" && [string match ICG* [get_property [$step instance] ref_name]]} {
                dict lappend gates $pin [get_full_name [$step instance]]
            }
        }
    }
    if {$reached != [dict size $arrivals]} {
        error "$clock reached $reached of its [dict size $arrivals] registers with a rising edge\
            while the SDC was read, so its mean arrival would leave the others out"
    }
    dict set measured $clock $arrivals
}

# With the case values set, a register keeps its arrival or loses the
# rising edge behind a clock gate whose SE is held at 1
foreach case $held_cases {
    set_case_analysis {*}$case
}
foreach clock $clocks {
    set moved {}
    set stopped {}
    dict for {pin edges} [register_arrivals $clock] {
        set before [dict get $measured $clock $pin rise]
        if {[dict exists $edges rise]} {
            if {abs([dict get $edges rise] - $before) > 1e-15} {
                lappend moved $pin
            }
            continue
        }
        set gated 0
        if {[dict exists $gates $pin]} {
            foreach gate [dict get $gates $pin] {
                if {[sta::pin_sim_logic_value [get_pins $gate/SE]] eq "1"} {
                    set gated 1
                }
            }
        }
        if {!$gated} {
            lappend stopped $pin
        }
    }
    if {[llength $moved] || [llength $stopped]} {
        error "the case values move $clock's arrival at [llength $moved] registers and stop it\
            at [llength $stopped] outside clock gates with SE at 1, first [lindex [concat $moved $stopped] 0]"
    }
    puts "$clock: all [dict size [dict get $measured $clock]] registers in the mean arrival"
}

# Units as in sign-off's own copies
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
