# ============================================================================
# views.tcl  Liberty view of one level at one corner
# ============================================================================

source scripts/handoff/common.tcl
source scripts/handoff/liberty.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_ODB)

# ============================================================================
# Libraries
# ============================================================================

# Cell libraries of the flavours in use, at this corner. The date pattern
# keeps the kit's second SIMPLE_RVT_FF file out, whose library name clashes
# with the first.
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
set kit_libs {}
foreach flavour [dict keys $flavours] {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[12\]????.lib*] {
        read_liberty $lib
        lappend kit_libs $lib
    }
}

# Hardened macros by their own view of the same corner
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The model is written without driving cells. On the clock port one would
# add its delay, about 25 ps, to every arc of the model, and on the data
# ports the SoC's own driver would be counted twice.
proc set_driving_cell {args} {}

# The flow's SPEF, which sign-off's extraction reproduces, is read before
# the SDC, which measures the mean clock arrival as it is read, and again
# after it, because a load that the SDC sets reaches the reduced wire models
# only when they are read anew. extract_parasitics in this session would
# leave every driver unannotated.
set ::env(PSE_SDC_USE) view
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
puts "Unloaded drivers without parasitics: [check_annotation $::env(HANDOFF_SPEF)]"

# Mean clock arrivals at this corner, for the port summary and the model's
# clock tree paths
set arrivals [open $::env(HANDOFF_ARRIVAL) w]
set tree {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set registers [register_arrivals $name]
    set fall [mean_edge_arrival $registers fall]
    puts $arrivals [format "%-10s %.3f" $name $mean]
    puts [format "%s: mean arrival %.3f ps rise, %.3f ps fall, at %d registers (rise %.3f ps over the same registers)" \
        $name $mean $fall [dict size $registers] [mean_edge_arrival $registers rise]]
    dict set tree $name [dict create rise $mean fall $fall]
}
close $arrivals

# ============================================================================
# Model
# ============================================================================

# write_timing_model leaves the SDC's timing derates out, so the model's
# arcs are nominal delays of the corner
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)

set voltage [kit_supply_voltage $kit_libs]
add_supply_pins $::env(HANDOFF_OUT) $level {*}[block_supplies] $voltage
set_clock_tree_paths $::env(HANDOFF_OUT) $tree
puts "Supplies [join [block_supplies] { and }] at $voltage V, clock tree paths [dict keys $tree]"
