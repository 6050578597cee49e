# ============================================================================
# report_cells.tcl  Cell count, area and flavour share of a database
# ============================================================================

source [file join [file dirname [info script]] procs.tcl]

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells      0
set area       0.0
set flops      0
set scan_flops 0
set gates      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^DFF} $name]} {
        incr flops
    } elseif {[regexp {^SDF} $name]} {
        incr scan_flops
    } elseif {[regexp {^ICG} $name]} {
        incr gates
    }
}

set counts [flavour_counts $block]
set total  [tcl::mathop::+ {*}[dict values $counts]]

puts [format "%-24s %s" "Database" $::env(CELLS_ODB)]
puts [format "%-24s %d" "Cells" $cells]
puts [format "%-24s %.1f" "Cell area (um2)" $area]
puts [format "%-24s %d" "Flip-flops" $flops]
puts [format "%-24s %d" "Scan flip-flops" $scan_flops]
puts [format "%-24s %d" "Clock gates" $gates]
dict for {flavour count} $counts {
    puts [format "%-24s %d (%.1f%%)" "Flavour $flavour" $count [expr {100.0 * $count / max($total, 1)}]]
}

set core [$block getCoreArea]
if {[$core dx] > 0} {
    puts [format "%-24s %.1f x %.1f" "Core (um)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}
