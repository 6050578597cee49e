# ============================================================================
# pdn.tcl  Top power grid on M8 and M9 over the tiles
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set outline [pse_outline]
set dbu     [dict get $outline dbu]
set pitch   [dict get $outline pitch]
set core_y0 [lindex [dict get $outline core] 1]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Spine and channel cells
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# ============================================================================
# M8 straps on the tile pattern
# ============================================================================

# VDD lies on the south tiles' centre line plus whole pitches and VSS on the
# half pitches. The north tiles' centre line is a whole number of pitches
# higher, so both rows meet their own nets.
set m8_width 1.6
foreach {net phase} {VDD 0 VSS 1} {
    set centre [expr {[dict get $outline south_centre] + $phase * $pitch / 2}]
    set first  [expr {$centre - (($centre - $core_y0) / $pitch) * $pitch}]
    if {$first - $core_y0 < round($m8_width * $dbu / 2)} {
        incr first $pitch
    }
    set offset [expr {$first - $core_y0 - round($m8_width * $dbu / 2)}]
    add_pdn_stripe -grid top -layer M8 -nets $net -width $m8_width \
        -pitch [pse_um $pitch $dbu] -offset [pse_um $offset $dbu]
}

# M9 pairs at the same pitch, VSS half a pitch east of VDD
set m9_width 1.6
set m9_pitch [pse_um $pitch $dbu]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from the M5 straps to the M8 straps take the V6 cut pitch of
# the tile grid (V6.S.1-2-3: 45 nm between cuts; the default array of top
# run 6 stood 34 nm apart) and at most seven rows of cuts, which keeps each
# stack's M6 landing under the 640 nm that M6.W.2 allows a horizontal M6
# shape across (run 6's landings took the M8 strap's 1.6 um).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# M7 straps over each tile carry the stacked vias from the tile's M6 straps
# to the M8 strap of the same net above them, and take only a few of the
# M7 tracks that the top routes over the tile. V6 needs the wider cut pitch
# to meet its spacing rule.
#
# The tiles' pins are 24 nm wide on M5 along the edge that faces the spine.
# With no halo, the core grid's M5 straps ran up to 0.1 um from that edge,
# and a pin within a strap's width of one could only be reached across the
# strap's end: top run 5 ended detailed routing with about 110 M5 shorts and
# spacing violations there. A halo of 1 um above and below each tile stops
# the straps short of the pins.
define_pdn_grid -name tile -macro -cells pse_tile -voltage_domains CORE \
    -halo {0 1 0 1} -grid_over_boundary

add_pdn_stripe -grid tile -layer M7 -width 0.544 -pitch [pse_um $pitch $dbu] \
    -spacing [expr {[pse_um $pitch $dbu] / 2 - 0.544}] -offset 2.0

add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
