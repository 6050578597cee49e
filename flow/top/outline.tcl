# ============================================================================
# outline.tcl  Outline, tile sites and spine of the selector top
# ============================================================================

# Every hook of the top calls pse_outline, so the die, the tile sites, the
# spine and the strap pattern follow from one rule. Lengths are in database
# units.

proc pse_tile_master {} {
    set master [[ord::get_db] findMaster pse_tile]
    if {$master eq "NULL"} {
        error "pse_tile has no LEF master"
    }
    return $master
}

# ============================================================================
# Strap pitch of the tile
# ============================================================================

# Centres of the tile's M6 shapes of one supply net, bottom to top
proc pse_strap_centres {master net} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    return [lsort -integer -unique $centres]
}

# The pitch is STRAP_PITCH. The tile's own straps must follow it: VDD at the
# centre line plus whole pitches, VSS plus half pitches.
proc pse_strap_pitch {master dbu} {
    set pitch  [expr {round($::env(STRAP_PITCH) * $dbu)}]
    set centre [expr {[$master getHeight] / 2}]
    foreach {net phase} {VDD 0 VSS 1} {
        set centres [pse_strap_centres $master $net]
        if {![llength $centres]} {
            error "pse_tile has no M6 shape on $net"
        }
        foreach y $centres {
            if {(2 * ($y - $centre) - $phase * $pitch) % (2 * $pitch) != 0} {
                error "pse_tile $net strap at [expr {$y / double($dbu)}] um is off the $::env(STRAP_PITCH) um pattern"
            }
        }
    }
    return $pitch
}

# ============================================================================
# Outline
# ============================================================================

proc pse_snap_up {value grid} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc pse_snap_down {value grid} {
    return [expr {($value / $grid) * $grid}]
}

proc pse_outline {} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [pse_tile_master]
    set width  [$master getWidth]
    set height [$master getHeight]
    set pitch  [pse_strap_pitch $master $dbu]

    set spine_min [expr {round($::env(SPINE_MIN_HEIGHT) * $dbu)}]
    set channel   [expr {round($::env(PLAIN_CHANNEL) * $dbu)}]
    set feed      [expr {round($::env(FEED_CHANNEL) * $dbu)}]
    set margin    [expr {round($::env(DIE_MARGIN) * $dbu)}]

    # Tiles sit on sites that are also M5 tracks (0.054 and 0.048 um), and
    # the outline is a whole number of rows.
    set x_grid [expr {round(0.432 * $dbu)}]
    set y_grid [expr {round(0.27 * $dbu)}]

    # Both rows' centre lines must fall on the M8 pattern, so the tile plus
    # the spine is a whole number of pitches.
    set periods [expr {($height + $spine_min + $pitch - 1) / $pitch}]
    set spine   [expr {$periods * $pitch - $height}]

    set column_step [pse_snap_up [expr {$width + $channel}] $x_grid]
    set feed_step   [pse_snap_up [expr {$width + $feed}] $x_grid]
    # The feed channel stands west of column FEED_COLUMN (0 to 7)
    set feed_column $::env(FEED_COLUMN)
    set offsets {}
    for {set column 0} {$column < 8} {incr column} {
        set x [expr {$column * $column_step}]
        if {$column >= $feed_column} {
            incr x [expr {$feed_step - $column_step}]
        }
        lappend offsets $x
    }
    set array_width  [expr {[lindex $offsets end] + $width}]
    set array_height [expr {2 * $height + $spine}]

    set side [pse_snap_up [expr {max($array_width, $array_height)}] $y_grid]
    set die  [expr {$side + 2 * $margin}]

    set x0 [pse_snap_down [expr {$margin + ($side - $array_width) / 2}] $x_grid]
    set y0 [pse_snap_down [expr {$margin + ($side - $array_height) / 2}] $y_grid]

    set tiles {}
    foreach x $offsets {
        lappend tiles [list [expr {$x0 + $x}] $y0 R0]
    }
    foreach x $offsets {
        lappend tiles [list [expr {$x0 + $x}] [expr {$y0 + $height + $spine}] MX]
    }

    set spine_bottom [expr {$y0 + $height}]
    set feed_west    [expr {$x0 + [lindex $offsets [expr {$feed_column - 1}]] + $width}]
    set feed_east    [expr {$x0 + [lindex $offsets $feed_column]}]

    return [dict create \
        dbu          $dbu \
        die          [list 0 0 $die $die] \
        core         [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]] \
        tile_width   $width \
        tile_height  $height \
        pitch        $pitch \
        tiles        $tiles \
        spine        [list $margin $spine_bottom [expr {$margin + $side}] [expr {$spine_bottom + $spine}]] \
        feed         [list $feed_west $feed_east] \
        south_centre [expr {$y0 + $height / 2}]]
}

proc pse_um {value dbu} {
    return [format %.3f [expr {$value / double($dbu)}]]
}
