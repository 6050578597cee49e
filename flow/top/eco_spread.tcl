# ============================================================================
# eco_spread.tcl  Clock delay buffers of the feed channel in one line
# ============================================================================

# Sourced by flow/common/eco.tcl on the routed top, after its fill cells are
# removed and before its repairs (ECO_PRE_REPAIR_TCL); the ECO routes every
# net again afterwards. The tree's delay buffers that stand in the south
# feed channel are set in one line down its middle, one every eight rows
# (2.16 um), centred on where they stood, in their chain's order, and
# legalized. In the build of release 1.1 the tree left 19 of them (BUFx12f,
# each switching every cycle) within 4 um, two to a row, and the static
# drop of VSS read 1.62% there against the top's 1.5% (run clean_build11,
# section 3). In release 1.0 the same buffers stood in such a line.
source [file join $::env(PSE_ROOT) flow top outline.tcl]
set outline [pse_outline]
lassign [dict get $outline feed] fx0 fx1
lassign [dict get $outline spine] sx0 sy0 sx1 sy1
set dly {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $fx0 && $x < $fx1 && $y < $sy0} { lappend dly $inst }
}
set n [llength $dly]
if {$n == 0} {
  utl::report "Spread: no delay buffers in the feed channel"
  return
}
set sum 0
foreach inst $dly { incr sum [lindex [$inst getLocation] 1] }
set pitch [expr {8 * 270}]
set y [expr {$sum / $n - ($n - 1) * $pitch / 2}]
set x [expr {($fx0 + $fx1) / 2 - 500}]
foreach inst [lsort -command {apply {{a b} {regexp {_(\d+)_} [$a getName] -> i; regexp {_(\d+)_} [$b getName] -> j; expr {$i - $j}}}} $dly] {
  $inst setLocation $x $y
  incr y $pitch
}
utl::report "Spread: $n delay buffers in the feed channel, one every 2.16 um"
detailed_placement
