# ============================================================================
# pdn.tcl  Tile power grid, M1 to M6
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Rails and M5 straps
# ============================================================================

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# ============================================================================
# M6 straps under the top's M8
# ============================================================================

# Each net is symmetric about the tile's horizontal centre line on its own:
# VDD at the centre plus whole pitches, VSS at the centre plus half pitches.
# A tile mirrored about x then keeps every strap on its own net's position
# in the top's M8 pattern of the same pitch.
set pitch       $::env(STRAP_PITCH)
set strap_width 0.288

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set centre [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set bottom [expr {[$core yMin] / double($dbu) + $strap_width / 2}]

# Offsets count from the core's lower edge to the strap's centre line
foreach {net phase} {VDD 0.0 VSS 0.5} {
    set first  [expr {$centre + $phase * $pitch}]
    set first  [expr {$first - floor(($first - $bottom) / $pitch + 1e-9) * $pitch}]
    set offset [expr {$first - [$core yMin] / double($dbu)}]
    add_pdn_stripe -grid tile -layer M6 -nets $net -width $strap_width \
        -pitch $pitch -offset [format %.4f $offset]
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
