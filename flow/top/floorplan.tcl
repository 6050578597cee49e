# ============================================================================
# floorplan.tcl  Die and core of the top from the tile outline
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set outline [pse_outline]
set dbu     [dict get $outline dbu]

set ::env(DIE_AREA)  [lmap value [dict get $outline die] { pse_um $value $dbu }]
set ::env(CORE_AREA) [lmap value [dict get $outline core] { pse_um $value $dbu }]

lassign [dict get $outline spine] spine_x0 spine_y0 spine_x1 spine_y1
utl::report "Tile [pse_um [dict get $outline tile_width] $dbu] x [pse_um [dict get $outline tile_height] $dbu] um,\
 strap pitch [pse_um [dict get $outline pitch] $dbu] um"
utl::report "Spine [pse_um [expr {$spine_y1 - $spine_y0}] $dbu] um high, die $::env(DIE_AREA)"
