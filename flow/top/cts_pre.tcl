# ============================================================================
# cts_pre.tcl  Top clock wire parasitics and fence release
# ============================================================================

source [file join [file dirname [info script]] .. common cts_pre.tcl]

# The fences keep the placer's groups together and are no longer needed.
# The tree and the repairs add cells that belong to no group, and the
# stock legalization after the tree would keep those out of the fenced rows.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
utl::report "Fences released: [llength [$block getRegions]] left"
