# ============================================================================
# floorplan.tcl  Tile outline from the synthesized cell area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cell area with scan flip-flops in place
# ============================================================================

set cell_area  0.0
set flop_count 0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu) - $area}]
        incr flop_count
    }
}

set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $scan_area) / $utilization}]

# ============================================================================
# Outline
# ============================================================================

# Grids in um: width on sites and M5 tracks, height on row pairs, so that
# the centre line falls on a row boundary
set width_grid  0.432
set height_grid 0.54
set margin_x    0.216
set margin_y    0.54

# The block is square with eight columns of tiles and 4 um channels, and two
# rows of tiles and a 62 um spine. The widths add up to 8 W + 40 um and the
# heights to 2 H + 62 um, so H = 4 W - 11 um for a square.
set square_offset 11.0

# Tile width from (W - 2 mx) (4 W - 11 - 2 my) = core area
set a 4.0
set b [expr {-$square_offset - 2 * $margin_y - 8 * $margin_x}]
set c [expr {2 * $margin_x * ($square_offset + 2 * $margin_y) - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width [expr {ceil($width / $width_grid - 1e-6) * $width_grid}]

# Height from the area at that width
set core_width  [expr {$width - 2 * $margin_x}]
set core_height [expr {$core_area / $core_width}]
set height [expr {ceil(($core_height + 2 * $margin_y) / $height_grid - 1e-6) * $height_grid}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

utl::report [format "Tile cells %d, area %.1f um2, flip-flops %d, scan area %.1f um2" \
    [llength [$block getInsts]] $cell_area $flop_count $scan_area]
utl::report [format "Tile core %.1f um2 at %d%%, outline %.3f x %.3f um" \
    $core_area $::env(TILE_UTILIZATION) $width $height]
