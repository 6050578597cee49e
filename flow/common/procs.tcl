# ============================================================================
# procs.tcl  Database queries shared by scan hooks and checks
# ============================================================================

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Clock source of a clock pin
# ----------------------------------------------------------------------------

# Walks back through repeaters and clock gates to the input port, and gives
# its name, or "" where the clock comes from logic.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[lindex [input_iterms $driver] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan chain trace
# ----------------------------------------------------------------------------

# Scan inputs and scan output ports that a net reaches through repeaters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[is_repeater $inst]} {
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# The flip-flops of the chain from an input port, in order, and the port it
# ends on. Stops with an error where the chain forks or breaks.
proc trace_chain {block scan_in} {
    set flops {}
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "chain from $scan_in breaks after [llength $flops] flip-flops"
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain from $scan_in has [llength $loads] successors after [llength $flops] flip-flops"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            return [list $flops [$load getName]]
        }
        set flop [$load getInst]
        if {$flop in $flops} {
            error "chain from $scan_in loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
}

# ----------------------------------------------------------------------------
# Threshold-voltage share
# ----------------------------------------------------------------------------

# Standard cells of each ASAP7 flavour, taps and fill left out
proc flavour_counts {block} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}
