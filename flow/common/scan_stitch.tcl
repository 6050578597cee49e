# ============================================================================
# scan_stitch.tcl  Stitch scan chains by placed location
# ============================================================================

source [file join [file dirname [info script]] procs.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Height in um of the bands that a chain sweeps across
set band_height 1.08

# A chain must not end on an instance matching this pattern (synchronizer
# first stages), because its capture would then be a crossing.
set end_exclude [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : ""}]

# ============================================================================
# Flip-flops by clock
# ============================================================================

set chains_of {}
foreach {clock first count} $::env(SCAN_CHAINS) {
    dict set chains_of $clock [list $first $count]
}

set flops_of {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_of $clock $inst
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Order
# ============================================================================

# The flip-flops of one clock are split by x into equal chains, west to
# east. Each chain runs away from its scan_in pin's edge on its first half
# and back on its second, in bands that it crosses alternately.
proc lane_order {flops band going_away pin_y} {
    set keyed {}
    foreach inst $flops {
        set distance [expr {abs([centre_y $inst] - $pin_y)}]
        set band_index [expr {int($distance / $band)}]
        if {!$going_away} {
            set band_index [expr {-$band_index}]
        }
        set x [centre_x $inst]
        if {$band_index % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $band_index $x $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $sorted { lindex $entry 2 }]
}

proc split_by_x {flops parts} {
    set sorted [lsort -integer -index 0 [lmap inst $flops { list [centre_x $inst] $inst }]]
    set groups {}
    set total [llength $sorted]
    for {set part 0} {$part < $parts} {incr part} {
        set from [expr {$part * $total / $parts}]
        set to   [expr {($part + 1) * $total / $parts - 1}]
        lappend groups [lmap entry [lrange $sorted $from $to] { lindex $entry 1 }]
    }
    return $groups
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set stitched 0
set tie_cells {}
dict for {clock flops} $flops_of {
    lassign [dict get $chains_of $clock] first count
    set chain $first
    foreach group [split_by_x $flops $count] {
        set scan_in  "scan_in\[$chain\]"
        set scan_out "scan_out\[$chain\]"
        set pin_box [[$block findBTerm $scan_in] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set band  [expr {round($band_height * $dbu)}]

        lassign [split_by_x $group 2] west east
        if {abs($pin_x - [centre_x [lindex $west 0]]) <= abs($pin_x - [centre_x [lindex $east end]])} {
            set order [concat [lane_order $west $band 1 $pin_y] [lane_order $east $band 0 $pin_y]]
        } else {
            set order [concat [lane_order $east $band 1 $pin_y] [lane_order $west $band 0 $pin_y]]
        }

        # Flip-flops behind one clock gate stay together in the chain. Their
        # clocks arrive within the gate's own skew, while a hop between
        # branches of the tree needs hold buffers on its shift path.
        set branches {}
        foreach inst $order {
            dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat {*}[dict values $branches]]

        # Synchronizer stages often sit together at the chain's end, so the
        # last flip-flop that is not excluded moves behind them.
        if {$end_exclude ne ""} {
            set last [llength $order]
            while {$last > 0 && [string match $end_exclude [[lindex $order [expr {$last - 1}]] getName]]} {
                incr last -1
            }
            if {$last == 0} {
                error "scan chain $chain has only flip-flops matching '$end_exclude'"
            }
            if {$last < [llength $order]} {
                set tail [lindex $order [expr {$last - 1}]]
                set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]
            }
        }

        # scan_in to the first SI, then each QN to the next SI
        set net [port_net $block $scan_in]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst QN]
        }

        # The RTL ties scan_out low. Its driver, behind any port buffer, is
        # moved from the tie cell to the last QN.
        set sink [$block findBTerm $scan_out]
        set port [$sink getNet]
        set driver NULL
        while {$port ne "NULL"} {
            set driver NULL
            foreach iterm [$port getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![is_repeater $driver]} {
                break
            }
            set sink [lindex [input_iterms $driver] 0]
            set port [$sink getNet]
        }
        if {$driver ne "NULL" && [regexp {^TIE} [[$driver getMaster] getName]]} {
            lappend tie_cells $driver
        }
        $sink disconnect

        # A tied output gets no port buffer from the flow, so the chain's
        # own buffer goes in beside the last flip-flop.
        if {[string match *dbBTerm* $sink]} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
            $buffer setLocation {*}[[lindex $order end] getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_out_net_$chain"]
            [$buffer findITerm Y] connect $net
        }
        $sink connect $net

        utl::report "Scan chain $chain: [llength $order] flip-flops on $clock"
        incr stitched [llength $order]
        incr chain
    }
}

# ============================================================================
# Clean-up
# ============================================================================

# In the order of their names: a sort of the handles orders them by memory
# address, which differs from run to run, and the order in which cells are
# destroyed decides which numbers later cells take in the database.
set ties [dict create]
foreach tie $tie_cells {
    dict set ties [$tie getName] $tie
}
foreach name [lsort [dict keys $ties]] {
    set tie [dict get $ties $name]
    set net [[output_iterm $tie] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $tie
    }
}

utl::report "Scan stitch: $stitched flip-flops on [dict size $flops_of] clocks"
