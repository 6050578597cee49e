# ============================================================================
# fence_fill.tcl  Cells left in or beside a fence join its group
# ============================================================================

# Port buffers and repair buffers are made after the fences and belong to no
# group. The legalizer keeps every cell without a group out of a fence's
# rows, and beside the tile rows only the feed channel and the north gap
# have rows. So a cell that stands in a fence joins it, and so does one in
# the feed column or in the strip between a tile row and the die edge. A
# cell over a tile or a plain channel stays free and moves into the spine.
#
# Position alone strands the repeaters of a net that lies inside one fence.
# Global placement keeps every cell without a group out of the fences, so
# the repeaters that the place stage's repair adds stand east of the west
# fences however short their net. In the clean build of commit 0ea24d3 a
# select line of the C2 fence ran from its decode at x = 152 um through
# buffers at x = 255 and 319 um and back to its C2 loads at x = 153 um (top
# run in the outline of release 1.1, section 2). So first a tree of
# repeaters without group whose every other cell is a member of one fence,
# with no port on its nets, joins that fence, and each of its repeaters
# moves to the mean place of the members that it drives or is driven by
# (of the whole tree's members where it touches none), within the fence.
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. common procs.tcl]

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

# The hook is sourced inside a procedure of the flow, so the tables are
# the caller's
proc count_join {name} {
    upvar 1 groups groups
    dict set groups $name [lreplace [dict get $groups $name] 2 2 [expr {[lindex [dict get $groups $name] 2] + 1}]]
}

# Signal nets of a cell; power and clock nets are not followed
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc join_repeater_trees {block} {
    upvar 1 groups groups outline outline
    # Free repeaters, and trees of them joined through shared nets
    set free [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]
            && [is_repeater $inst]} {
            dict set free [$inst getName] $inst
        }
    }
    set seen [dict create]
    set joined 0
    foreach name [lsort [dict keys $free]] {
        if {[dict exists $seen $name]} {
            continue
        }
        set tree {}
        set outside [dict create]
        set ports 0
        set frontier [list [dict get $free $name]]
        dict set seen $name 1
        while {[llength $frontier]} {
            set next {}
            foreach inst $frontier {
                lappend tree $inst
                foreach net [signal_nets $inst] {
                    if {[llength [$net getBTerms]]} {
                        set ports 1
                    }
                    foreach iterm [$net getITerms] {
                        set other [$iterm getInst]
                        set other_name [$other getName]
                        if {[dict exists $free $other_name]} {
                            if {![dict exists $seen $other_name]} {
                                dict set seen $other_name 1
                                lappend next $other
                            }
                        } elseif {$other ne $inst} {
                            dict set outside $other_name $other
                        }
                    }
                }
            }
            set frontier $next
        }
        # One fence, no port, no free cell of other kinds
        set names {}
        foreach other [dict values $outside] {
            set group [$other getGroup]
            lappend names [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
        set names [lsort -unique $names]
        if {$ports || [llength $names] != 1 || [lindex $names 0] eq ""
            || ![dict exists $groups [lindex $names 0]]} {
            continue
        }
        set target [lindex $names 0]
        lassign [dict get $groups $target] group boxes
        set box [lindex $boxes 0]
        # One um inside the fence's edge
        set margin [dict get $outline dbu]
        set lo_x [expr {[$box xMin] + $margin}]
        set hi_x [expr {[$box xMax] - $margin}]
        set lo_y [expr {[$box yMin] + $margin}]
        set hi_y [expr {[$box yMax] - $margin}]
        set all_x 0
        set all_y 0
        foreach other [dict values $outside] {
            lassign [$other getLocation] x y
            incr all_x $x
            incr all_y $y
        }
        set count [dict size $outside]
        foreach inst $tree {
            set sum_x 0
            set sum_y 0
            set near 0
            foreach net [signal_nets $inst] {
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {[dict exists $outside [$other getName]]} {
                        lassign [$other getLocation] x y
                        incr sum_x $x
                        incr sum_y $y
                        incr near
                    }
                }
            }
            if {$near} {
                set x [expr {$sum_x / $near}]
                set y [expr {$sum_y / $near}]
            } else {
                set x [expr {$all_x / $count}]
                set y [expr {$all_y / $count}]
            }
            set x [expr {min(max($x, $lo_x), $hi_x)}]
            set y [expr {min(max($y, $lo_y), $hi_y)}]
            $inst setLocation $x $y
            $group addInst $inst
            count_join $target
            incr joined
        }
    }
    utl::report "Fence fill: $joined repeaters joined the fence of their tree"
}

join_repeater_trees $block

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
        count_join $target
    }
}

# Trees whose other cells have just joined by position
join_repeater_trees $block

dict for {name entry} $groups {
    lassign $entry group boxes joined
    utl::report "Fence $name: $joined cells joined, [llength [$group getInsts]] in all"
}
