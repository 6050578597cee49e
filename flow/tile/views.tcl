# ============================================================================
# views.tcl  Tile abstract LEF and Liberty for one corner
# ============================================================================

source scripts/handoff/liberty.tcl

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)

# Liberty of the flavours that the tile uses, at this corner. The date
# pattern keeps the kit's second SIMPLE_RVT_FF file out, whose library name
# clashes with the first.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typ TT fast FF} $corner]
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
set kit_libs {}
foreach flavour [dict keys $flavours] {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_2\[12\]????.lib*] {
        read_liberty $lib
        lappend kit_libs $lib
    }
}

# Views come from the functional constraints without a driving cell
set ::env(PSE_SDC_USE) view
source $platform/setRC.tcl

# A routed tile is timed from its extracted wires and built tree, so that
# the view carries the tree's insertion delay. A placed tile has neither.
set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc constraints/pse_tile_func.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
    # The extraction only fills the database; the timer reads the wires
    # from the SPEF. Without it every net had no parasitics and the view no
    # wire delay (tile run 7's first views: res_data clock-to-output 393 ps
    # at SS, against about 500 with the wires).
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $out/pse_tile_$corner.spef
    write_spef $spef
    read_spef $spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name pse_tile_$corner -cell_name pse_tile $out/pse_tile_$corner.lib
add_supply_pins $out/pse_tile_$corner.lib pse_tile {*}[block_supplies] [kit_supply_voltage $kit_libs]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pse_tile.lef
}
