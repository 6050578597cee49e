# ============================================================================
# fence_fill.tcl  Cells left inside a fence join its group
# ============================================================================

# Port buffers and repair buffers are made after the fences and belong to no
# group. The legalizer keeps every cell without a group out of a fence's
# rows, so a buffer that the placer left in the feed channel or the north
# gap joins the fence where it stands.
set block [ord::get_db_block]

foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    utl::report "Fence [$region getName]: $joined placed cells joined, [llength [$group getInsts]] in all"
}
