# ============================================================================
# regions.tcl  Fences for the feed channel and the north gap
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block   [ord::get_db_block]
set outline [pse_outline]
lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $outline spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $outline feed] feed_x0 feed_x1

# ============================================================================
# Members
# ============================================================================

# Registers by their RTL names, one pattern per group of the plan
set south_patterns {u_ahb_slave.* u_reset.u_core_sync.* u_reset.u_core_fab_sync.* u_reset.u_fab_core_sync.*}
set north_patterns {u_cfg_core.* u_reset.tile_rst_n*}

# The candidate port, selector, compaction network and drain are bit slices
# beside the candidate pins on the west face, one fence a stage from west to
# east. In one fence of 100 um, C0, C1 and C2 packed into the first 50 um at
# 70 to 80% and global routing overflowed there. THRESHOLD, BUDGET and
# DROP_COUNT are read or written in the stages every cycle, so they leave
# the north gap and follow them.
set west_stages {
    west_c0    {u_cand_in.* u_ready.* u_cfg_core.threshold* u_cfg_core.budget*}
    west_c1    {u_select.* u_cfg_core.drop_count*}
    west_c2    {u_compact.*}
    west_drain {u_drain.*}
}
set west_registers {u_cfg_core.threshold* u_cfg_core.budget* u_cfg_core.drop_count*}

# The cells come in the order of their names. A sort of the handles
# themselves orders them by memory address, which differs from run to run:
# the group's member order then differed, and with it the first
# legalization of detailed placement, so that two builds of one commit
# parted there.
proc named_cells {block patterns} {
    set found [dict create]
    foreach pattern $patterns {
        set matched 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                dict set found [$inst getName] $inst
                incr matched
            }
        }
        if {!$matched} {
            error "no cell matches $pattern"
        }
    }
    return [lmap name [lsort [dict keys $found]] { dict get $found $name }]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# Adds the logic that serves only the group: a gate joins when every load
# of its output is already a member. Registers, ties and tiles stay out.
proc add_exclusive_cone {members} {
    set inside [dict create]
    foreach inst $members {
        dict set inside $inst 1
    }
    set frontier $members
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set gate [$driver getInst]
                    set master [$gate getMaster]
                    if {[dict exists $inside $gate] || [is_register $gate] || [$master isBlock]
                        || [regexp {^TIE} [$master getName]]} {
                        continue
                    }
                    set served 1
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
                            set served 0
                        }
                    }
                    if {$served && ![llength [$net getBTerms]]} {
                        dict set inside $gate 1
                        lappend next $gate
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $inside]
}

# ============================================================================
# Fences
# ============================================================================

# Rows stop MACRO_ROWS_HALO_X short of the tiles, and so do the fences
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [dict get $outline dbu])}]

set fences [list \
    feed_south $south_patterns [expr {$feed_x0 + $halo}] [expr {$feed_x1 - $halo}] $core_y0 $spine_y0 \
    feed_north $north_patterns [expr {$feed_x0 + $halo}] [expr {$feed_x1 - $halo}] $spine_y1 $core_y1]

# Each stage fence is WEST_SLICE_WIDTH long
set stage_width [expr {round($::env(WEST_SLICE_WIDTH) * [dict get $outline dbu])}]
set stage_x0 $spine_x0
foreach {name patterns} $west_stages {
    lappend fences $name $patterns $stage_x0 [expr {$stage_x0 + $stage_width}] $spine_y0 $spine_y1
    incr stage_x0 $stage_width
}

foreach {name patterns x0 x1 low high} $fences {
    set registers [named_cells $block $patterns]
    if {$name eq "feed_north"} {
        set registers [lmap inst $registers {
            if {[lsearch -exact [named_cells $block $west_registers] $inst] >= 0} continue
            set inst
        }]
    }
    set members [add_exclusive_cone $registers]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $low $x1 $high
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    utl::report "Fence $name: [llength $members] cells"
}
