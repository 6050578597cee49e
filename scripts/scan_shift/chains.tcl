# ============================================================================
# chains.tcl  Netlist and traced scan chains of a database
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common procs.tcl]

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

# Taps, fill and decaps have no signal pins and no simulation model
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue else { set mterm }
    }]
    if {[llength $signals] == 0} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ============================================================================
# Chain trace
# ============================================================================

# Scan inputs, scan output ports and block scan inputs reached from a net
# through repeaters, each with the number of inverters passed on the way
proc chain_loads {net inverters} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $iterm $inverters]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
            lappend found [list block $iterm $inverters]
        } elseif {[is_repeater $inst]} {
            set output [[output_iterm $inst] getNet]
            set passed [expr {$inverters + [string match INV* [[$inst getMaster] getName]]}]
            if {$output ne "NULL"} {
                lappend found {*}[chain_loads $output $passed]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverters]
        }
    }
    return $found
}

# One line for each chain: index, end port, scan flip-flops, inverters and
# the block chains passed on the way, or the reason the trace stopped
proc trace {block scan_in} {
    upvar #0 on_chain on_chain block_pins block_pins
    set flops 0
    set inverters 0
    set blocks {}
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        if {$net eq "NULL"} {
            return [list fail broken after $flops flip-flops]
        }
        set loads [chain_loads $net 0]
        if {[llength $loads] != 1} {
            return [list fail [llength $loads] successors after $flops flip-flops]
        }
        lassign [lindex $loads 0] kind load passed
        incr inverters $passed

        switch $kind {
            port {
                return [list ok [$load getName] $flops $inverters {*}$blocks]
            }
            flop {
                set inst [$load getInst]
                if {[dict exists $on_chain $inst]} {
                    return [list fail [$inst getName] reached twice]
                }
                dict set on_chain $inst 1
                incr flops
                set net [[$inst findITerm QN] getNet]
            }
            block {
                set inst [$load getInst]
                regexp {\[(\d+)\]} [[$load getMTerm] getName] -> index
                if {[dict exists $block_pins "$inst $index"]} {
                    return [list fail [$inst getName] scan_in\[$index\] reached twice]
                }
                dict set block_pins "$inst $index" 1
                lappend blocks [$inst getName] [[$inst getMaster] getName] $index
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
        }
    }
}

set on_chain {}
set block_pins {}
set table [open $::env(SCAN_TABLE) w]
puts $table "design [$block getName]"

foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        puts $table [join [list chain $index {*}[trace $block [$bterm getName]]]]
    }
}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        puts $table [join [list output $index]]
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
    if {[[$inst getMaster] isBlock]} {
        puts $table [join [list block [$inst getName] [[$inst getMaster] getName]]]
    }
}
puts $table [join [list scan_flops $scan_flops [dict size $on_chain]]]
close $table
