# ============================================================================
# tiles.tcl  Tile placement and rows beside the tiles
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block   [ord::get_db_block]
set outline [pse_outline]
set sites   [dict get $outline tiles]

# ============================================================================
# Tiles
# ============================================================================

# Tile t stands in column t mod 8, in the south row for t below 8. Its result
# then lands in tok_data[16t+15:16t] in the same order on the east face.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pse_tile"} {
        continue
    }
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "tile [$inst getName] has no index in its name"
    }
    lappend tiles [list $index $inst]
}
set indices [lsort -integer [lmap entry $tiles { lindex $entry 0 }]]
if {$indices ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "expected tiles 0 to 15, found $indices"
}

foreach entry $tiles {
    lassign $entry index inst
    lassign [lindex $sites $index] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "tile [$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
    }
}

# ============================================================================
# Rows
# ============================================================================

# Beside the tile rows only the feed channel keeps its rows, so that the
# plain channels and the margins take no cells. Rows stand in for placement
# blockages here, because the global placer counts every blockage against
# the area of each fence.
lassign [dict get $outline spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $outline feed] feed_x0 feed_x1

set kept 0
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
        continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    lassign [$row getOrigin] x y
    set name   [$row getName]
    set orient [$row getOrient]
    set first  [expr {$x + (($feed_x0 - $x + $step - 1) / $step) * $step}]
    set sites  [expr {($feed_x1 - $first) / $step}]
    odb::dbRow_destroy $row
    incr removed
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $step
        incr kept
    }
}

utl::report "Tiles placed: [llength $tiles], rows beside the tiles: $kept of $removed kept in the feed channel"
