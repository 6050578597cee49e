# ============================================================================
# cts_pre.tcl  Tile clock wire parasitics and write register placement
# ============================================================================

source [file join [file dirname [info script]] .. common cts_pre.tcl]

# The table write registers are port registers on the free clock, like T0.
# Placed by the tables, 130 um from T0, they needed a leaf of their own and
# arrived 60 ps after the registers' mean. Beside T0 they share its leaves.
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match patch_0* [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {!$count} {
    error "no T0 register found"
}
set moved 0
foreach inst [$block getInsts] {
    if {[string match tables?write_* [$inst getName]]} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr moved
    }
}
if {!$moved} {
    error "no table write register found"
}
detailed_placement
utl::report "Write registers moved beside T0: $moved"
