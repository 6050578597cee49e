# ============================================================================
# eco_vt.tcl  Threshold-voltage swaps on the routed database
# ============================================================================

# Run twice by ORFS's 'run' target (flow/top.mk). The 'list' pass extracts
# the routed wires and swaps every cell on the output paths that still miss
# ECO_VT_MARGIN_PS to its SLVT twin, and each register that launches a hold
# path under ECO_VT_HOLD_MARGIN_PS to its slower twin, in the timer only,
# round by round, and writes the swaps to ECO_VT_LIST. The 'apply' pass reads ECO_IN afresh,
# swaps those masters and writes ECO_OUT. Twins share their footprint and
# pins, so no wire changes. Two passes, because the extraction drops the
# router's patches from the database that it runs on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set list  $::env(ECO_VT_LIST)

# The tile is built without SLVT, so its database has no SLVT masters
# until their library is read here. The Liberty comes with ASAP7_USE_VT.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
        return ""
    }
    return ${base}_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

if {$::env(ECO_VT_PHASE) eq "apply"} {
    set db [ord::get_db]
    set count 0
    set file [open $list r]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line name twin
        set inst   [$block findInst $name]
        if {$inst eq "NULL"} {
            # The database keeps a bus bit's brackets escaped
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        set master [$db findMaster $twin]
        if {$inst eq "NULL" || $master eq "NULL"} {
            utl::error FLW 5 "ECO VT: cannot swap $name to $twin"
        }
        $inst swapMaster $master
        incr count
    }
    close $file
    utl::report "ECO VT: $count cells swapped"
    orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUT)]
    exit
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_vt.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
read_sdc $::env(PSE_SDC)

set swaps  {}

# Late port registers: sign-off holds each register on a port path within
# 5% of the period of its clock's mean arrival, and a buffer can only delay,
# so a register that stands behind the mean after routing gets its clock
# earlier here. ECO_VT_PORT_LATE lists clock and bound in ps pairs. For
# each port register later than its clock's bound at the slow corner, the
# repeaters on its own clock branch (the chain from its clock pin back to
# the first net with another load) take their SLVT twins. No other
# register's clock moves. In the clean build of commit a7c71ad a clk_fab
# register that samples rst_fab_n hung on five repair repeaters behind its
# leaf and read 126.2 ps from the mean at SS, against 125 ps.
# True when every sink below a repeater is a port register or a dummy load
proc serves_port_registers {inst port_insts} {
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        set load_name [string map {\\ ""} [$load_inst getName]]
        if {[string match clkload* $load_name]} continue
        if {[is_repeater $load_inst]} {
            if {![serves_port_registers $load_inst $port_insts]} { return 0 }
        } elseif {![dict exists $port_insts $load_name]} {
            return 0
        }
    }
    return 1
}

if {[env_var_exists_and_non_empty ECO_VT_PORT_LATE]} {
    source /opt/signoff/sdc.tcl
    source [file join [file dirname [info script]] procs.tcl]
    source [file join [file dirname [info script]] port_regs.tcl]
    set port_insts [port_register_insts]
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        set round_swaps {}
        foreach {clock bound} $::env(ECO_VT_PORT_LATE) {
            set offsets [port_offsets $clock $port_insts slow]
            set late {}
            dict for {label offset} $offsets {
                if {$offset > $bound} { dict set late $label $offset }
            }
            utl::report [format "ECO VT clock, round %d: %s, %d port registers, latest %.1f ps from the mean, %d over %.1f ps" \
                $round $clock [dict size $offsets] [tcl::mathfunc::max {*}[dict values $offsets]] [dict size $late] $bound]
            dict for {label offset} $late {
                set net [[sta::sta_to_db_pin [get_pins $label]] getNet]
                # A leaf net may also feed other port registers, which then
                # move with this one, but nothing else. In the clean build
                # of commit 0ea24d3 six tile T0 registers hung on two
                # repaired leaf wires and read 60 ps after the mean.
                set came_from [[sta::sta_to_db_pin [get_pins $label]] getInst]
                while {$net ne "NULL" && ![llength [$net getBTerms]]} {
                    set shared 0
                    foreach load [$net getITerms] {
                        if {[$load isOutputSignal]} continue
                        set load_inst [$load getInst]
                        set load_name [string map {\\ ""} [$load_inst getName]]
                        # The tree builder's dummy loads drive nothing
                        if {[string match clkload* $load_name]} continue
                        if {$load_inst eq $came_from} continue
                        if {[is_repeater $load_inst] ? ![serves_port_registers $load_inst $port_insts]
                                                      : ![dict exists $port_insts $load_name]} {
                            set shared 1
                        }
                    }
                    if {$shared} break
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} break
                    set inst [$driver getInst]
                    if {![is_repeater $inst]} break
                    set name   [$inst getName]
                    if {[dict exists $round_swaps $name]} break
                    set master [[$inst getMaster] getName]
                    set twin   [slvt_twin $master]
                    if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
                        utl::report "  $label: $name ($master) to $twin"
                        dict set round_swaps $name 1
                        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
                        dict set swaps $name $twin
                        incr changed
                        # One swap a register and round, nearest its clock
                        # pin first, so that the branch moves no further
                        # than its bound asks
                        break
                    }
                    set inputs [input_iterms $inst]
                    if {[llength $inputs] != 1} break
                    set came_from $inst
                    set net [[lindex $inputs 0] getNet]
                }
            }
        }
        if {!$changed} break
    }
}

set margin $::env(ECO_VT_MARGIN_PS)
for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -to [all_outputs] -path_delay max \
                   -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
    utl::report "ECO VT, round $round: [llength $paths] output paths under $margin ps"
    foreach path $paths {
        utl::report "  [get_full_name [get_property $path startpoint]] to\
            [get_full_name [get_property $path endpoint]]: [format %.1f [get_property $path slack]] ps"
    }
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
        # Data cells only, from the endpoint back to the launching register:
        # the clock tree ahead of it stays
        set start [get_full_name [get_property $path startpoint]]
        foreach pin [[$path path] pins] {
            if {[get_full_name $pin] eq $start} break
            if {![$pin is_driver] || [$pin is_top_level_port]} continue
            set cell   [get_cells -of_objects $pin]
            set name   [get_full_name $cell]
            set master [get_property $cell ref_name]
            set twin   [slvt_twin $master]
            if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            dict set swaps $name $twin
            incr changed
        }
    }
    if {!$changed} break
}

# Register-to-register setup: the cells of a path between registers that
# still misses ECO_VT_SETUP_MARGIN_PS take their SLVT twins, as the output
# paths' above; hold buffers keep their flavour. In the clean build of
# commit 316e4d6, c0_sow to cand_ready missed by 3.2 ps in sign-off, and
# the SLVT twins of five cells on it gave +5.7 ps in a timer session of
# sign-off's parasitics.
if {[env_var_exists_and_non_empty ECO_VT_SETUP_MARGIN_PS]} {
    set setup_margin $::env(ECO_VT_SETUP_MARGIN_PS)
    for {set round 0} {$round < 6} {incr round} {
        set found {}
        foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                          -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $setup_margin] {
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
            set cells {}
            foreach pin [[$path path] pins] {
                if {[get_full_name $pin] eq $start} break
                if {![$pin is_driver] || [$pin is_top_level_port]} continue
                lappend cells [get_cells -of_objects $pin]
            }
            lappend found [list $start $end [get_property $path slack] $cells]
        }
        utl::report "ECO VT setup, round $round: [llength $found] register paths under $setup_margin ps"
        set changed 0
        foreach entry $found {
            lassign $entry start end slack cells
            utl::report "  $start to $end: [format %.1f $slack] ps"
            foreach cell $cells {
                set name [get_full_name $cell]
                if {[string match hold* $name]} continue
                set master [get_property $cell ref_name]
                set twin   [slvt_twin $master]
                if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
                set net [[sta::sta_to_db_pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]] getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                replace_cell $cell [lindex [get_lib_cells */$twin] 0]
                dict set swaps $name $twin
                incr changed
            }
        }
        if {!$changed} break
    }
}

# Slew: the driver of a signal net with a pin over ECO_VT_SLEW_LIMIT_PS less
# ECO_VT_SLEW_MARGIN percent takes its SLVT twin, which drives harder on
# the same footprint. The ECO's slew repair judges the nets against the
# wires before its own routes; in the clean build of commit 316e4d6 ten nets
# from C1 patch registers (SDFHx1, LVT) to the next scan input and a
# placement buffer, 77 to 98 um across, ended at up to 361 ps at SS against
# 320, and the nine registers' SLVT twins cleared them in a timer session of
# sign-off's parasitics. Such a driver keeps its flavour in the hold step
# below.
set slew_locked {}
if {[env_var_exists_and_non_empty ECO_VT_SLEW_LIMIT_PS]} {
    set slew_bound [expr {$::env(ECO_VT_SLEW_LIMIT_PS) * (100.0 - $::env(ECO_VT_SLEW_MARGIN)) / 100.0}]
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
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
                lappend drivers [list [get_cells -of_objects $driver] [get_full_name $net] $worst]
            }
        }
        utl::report "ECO VT slew, round $round: [llength $drivers] drivers of nets over [format %.1f $slew_bound] ps"
        set changed 0
        foreach entry $drivers {
            lassign $entry cell net_name worst
            set name   [get_full_name $cell]
            set master [get_property $cell ref_name]
            set twin   [slvt_twin $master]
            utl::report "  $name ($master) on $net_name: [format %.1f $worst] ps"
            if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            dict set swaps $name $twin
            lappend slew_locked $name
            incr changed
        }
        if {!$changed} break
    }
}

# Hold: a register that launches a path still under ECO_VT_HOLD_MARGIN_PS
# at any corner takes its slower twin (SLVT to LVT, LVT to RVT), which
# delays its clock-to-output, while every path that it launches keeps
# ECO_VT_HOLD_KEEP_PS of setup. The ECO repairs hold against its own
# extraction and then routes every net again, which moved the C0-to-C1
# patch paths by up to 14 ps (clean build of commit c0b7b7c: -4.0 ps at FF
# in sign-off, the ECO's last extraction reading the same).
#
# Where the register has no slower twin, is kept for slew or launches a
# path under that setup, the path's cell nearest the endpoint that has a
# slower twin and ECO_VT_HOLD_KEEP_PS of setup through it takes the twin,
# one cell a path and round. In the second checkout of commit 9836b02,
# u_select.c1_patch[771] to the scan input of u_cfg_core.drop_count[0]
# read -9.4 ps at FF, and -1.48 ps after the register's swap to RVT, in
# this step as in sign-off; the path's two repeaters were LVT.
proc slower_twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]}  { return ${base}_ASAP7_75t_R }
    return ""
}
if {[env_var_exists_and_non_empty ECO_VT_HOLD_MARGIN_PS]} {
    set hold_margin $::env(ECO_VT_HOLD_MARGIN_PS)
    set hold_keep   $::env(ECO_VT_HOLD_KEEP_PS)
    for {set round 0} {$round < 4} {incr round} {
        # Names and slacks are read at once: a path object is not read again
        # after another search or once a cell has been replaced. Output
        # ports keep a margin of their own, since the flow counts clk_core
        # output budgets from a reference register, whose hold figure is not
        # sign-off's.
        set starts {}
        set searches [list [list -slack_max $hold_margin]]
        if {[env_var_exists_and_non_empty ECO_VT_OUTPUT_HOLD_MARGIN_PS]} {
            lappend searches [list -to [all_outputs] -slack_max $::env(ECO_VT_OUTPUT_HOLD_MARGIN_PS)]
        }
        foreach search $searches {
            foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                              -endpoint_path_count 1 {*}$search] {
                set start [get_full_name [get_property $path startpoint]]
                if {[dict exists $starts $start]} continue
                # The path's data cells, from the endpoint back
                set cells {}
                foreach pin [[$path path] pins] {
                    if {[get_full_name $pin] eq $start} break
                    if {![$pin is_driver] || [$pin is_top_level_port]} continue
                    lappend cells [get_full_name [get_cells -of_objects $pin]]
                }
                dict set starts $start [list [get_property $path slack] $cells]
            }
        }
        utl::report "ECO VT hold, round $round: [dict size $starts] launching points under the margins"
        set changed 0
        dict for {start entry} $starts {
            lassign $entry slack cells
            if {[llength [get_ports -quiet $start]]} continue
            set pin    [get_pins $start]
            set cell   [get_cells -of_objects $pin]
            set name   [get_full_name $cell]
            set master [get_property $cell ref_name]
            set twin   [slower_twin $master]
            set launched 1e9
            foreach out [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
                set launched [expr {min($launched, [get_property $out slack])}]
            }
            if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
                utl::report "  $name ($master): hold [format %.1f $slack] ps, no slower twin"
            } elseif {$name in $slew_locked} {
                utl::report "  $name ($master): hold [format %.1f $slack] ps, kept for slew"
            } else {
                utl::report "  $name ($master): hold [format %.1f $slack] ps,\
                    launched setup [format %.1f $launched] ps"
                if {$launched >= $hold_keep} {
                    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
                    dict set swaps $name $twin
                    incr changed
                    continue
                }
            }
            # A cell of the path instead
            foreach path_cell $cells {
                if {$path_cell in $slew_locked} continue
                set cell   [get_cells $path_cell]
                set master [get_property $cell ref_name]
                set twin   [slower_twin $master]
                if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
                set out [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
                set net [[sta::sta_to_db_pin $out] getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                set through 1e9
                foreach other [find_timing_paths -through $out -path_delay max -group_path_count 1] {
                    set through [expr {min($through, [get_property $other slack])}]
                }
                if {$through < $hold_keep} continue
                utl::report "  $path_cell ($master) on its path: setup through it\
                    [format %.1f $through] ps, to $twin"
                replace_cell $cell [lindex [get_lib_cells */$twin] 0]
                dict set swaps $path_cell $twin
                incr changed
                break
            }
        }
        if {!$changed} break
    }
    report_checks -path_delay min -format end -group_path_count 5
    report_checks -to [all_outputs] -path_delay min -format end -group_path_count 10
}

set file [open $list w]
dict for {name twin} $swaps {
    puts $file [list $name $twin]
}
close $file
utl::report "ECO VT: [dict size $swaps] cells to swap"
report_checks -to [all_outputs] -path_delay max -format end -group_path_count 5
