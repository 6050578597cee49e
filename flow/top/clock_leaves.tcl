# ============================================================================
# clock_leaves.tcl  Registers on clock branch nets get a leaf buffer
# ============================================================================

# The global router gives a clock net the clock layers (M4 to M7, set by the
# platform's global-route script from MIN_CLK_ROUTING_LAYER) only while no
# register hangs on it: a net with a register is a leaf net and takes the
# signal layers. The tree builder left one outlying C1 patch register on
# each of two branch nets of the C1 clock gate, which drive 15 and 11 leaf
# buffers across the spine. Both nets were then routed almost wholly on M2
# and M3, reached 94 ps of slew at the typical corner (60 allowed at a
# clock pin) and delayed their leaf buffers by up to 80 ps against their
# neighbours at FF (clean build of commit 316e4d6: clock slew 86.6 ps, hold
# -0.14 ps in sign-off). With the two registers taken off, a global route of
# the same database put both nets on M4 and M5.
#
# So each register or clock gate on a clock net that also drives at least
# two clock buffers gets a buffer of the tree's own cell in front of its
# clock pin, placed at the register; the legalization after the repair
# moves it into a row. The branch net is then left with buffers alone.

set block [ord::get_db_block]
set leaf_cell [lindex $::env(CTS_BUF_LIST) 0]

# Loads of a clock net: sequential cells' pins, and cells that drive
# another net with loads of its own (the tree's buffers and inverters)
proc clock_net_loads {net} {
    set sequential {}
    set drivers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend sequential $iterm
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [set next [$out getNet]] ne "NULL"
                && [llength [$next getITerms]] > 1} {
                incr drivers
                break
            }
        }
    }
    return [list $drivers $sequential]
}

set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_loads $net] drivers sequential
    if {$drivers < 2} continue
    foreach iterm $sequential {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $inst]
    }
}

set count 0
foreach entry $pins {
    lassign $entry label net_name inst
    set name "clock_leaf_[incr count]"
    set pin [get_pins $label]
    if {![llength $pin]} {
        utl::error FLW 10 "clock leaves: no pin $label"
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $leaf_cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    utl::report "Clock leaves: $label on $net_name takes $name ($leaf_cell)"
}
utl::report "Clock leaves: $count registers on clock branch nets took a buffer of their own"
