# ============================================================================
# fence_fill.tcl  Cells left in or beside a fence join its group
# ============================================================================

# Port buffers and repair buffers are made after the fences and belong to no
# group. The legalizer keeps every cell without a group out of a fence's
# rows, and beside the tile rows only the feed channel and the north gap
# have rows. So a cell that stands in a fence joins it, and so does one in
# the feed column or in the strip between a tile row and the die edge. A
# cell over a tile or a plain channel stays free and moves into the spine.
source [file join [file dirname [info script]] outline.tcl]

set block   [ord::get_db_block]
set outline [pse_outline]
lassign [dict get $outline spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $outline feed] feed_x0 feed_x1
set south_y [lindex [lindex [dict get $outline tiles] 0] 1]
set north_y [expr {[lindex [lindex [dict get $outline tiles] 8] 1] + [dict get $outline tile_height]}]

set groups [dict create]
foreach region [$block getRegions] {
    dict set groups [$region getName] [list [lindex [$region getGroups] 0] [$region getBoundaries] 0]
}

foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set target ""
    dict for {name entry} $groups {
        foreach box [lindex $entry 1] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set target $name
            }
        }
    }
    # A port buffer of a candidate pin can stand outside the spine, over a
    # tile row at the west face. The spine is fenced from the west edge to
    # the end of the drain stage, so the only rows near such a cell are the
    # fence's above or below it: it joins the fence whose columns it stands
    # in, however far it stands from the spine. (A reach of 10 um left 34
    # input buffers 10 to 20 um from the spine without rows in the clean
    # build of the views with wires; see the build record.)
    set over_tiles [expr {$y >= $south_y && $y < $north_y && !($x >= $feed_x0 && $x < $feed_x1)}]
    if {$target eq "" && $over_tiles} {
        dict for {name entry} $groups {
            if {![string match west_* $name]} {
                continue
            }
            foreach box [lindex $entry 1] {
                if {($x >= [$box xMin] || $name eq "west_c0") && $x < [$box xMax]} {
                    set target $name
                }
            }
        }
    }
    if {$target eq "" && ($x >= $feed_x0 && $x < $feed_x1 || $y < $south_y || $y >= $north_y)} {
        if {$y < $spine_y0} {
            set target feed_south
        } elseif {$y >= $spine_y1} {
            set target feed_north
        }
    }
    if {$target ne ""} {
        [lindex [dict get $groups $target] 0] addInst $inst
        dict set groups $target [lreplace [dict get $groups $target] 2 2 [expr {[lindex [dict get $groups $target] 2] + 1}]]
    }
}

dict for {name entry} $groups {
    lassign $entry group boxes joined
    utl::report "Fence $name: $joined cells joined, [llength [$group getInsts]] in all"
}
