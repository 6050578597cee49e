# ============================================================================
# constraints.tcl  One mode's constraints as sign-off reads them
# ============================================================================

# Used where no sign-off run of this database and SDC has written them. The
# session follows the sign-off tool's timing sessions: cell and macro
# Liberty of one corner, the final database and its parasitics, the SDC
# sourced from the repository's root with SIGNOFF_MODE, SIGNOFF_CORNER and
# SIGNOFF_ROLE set, and every clock propagated.
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L R SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[12\]????.lib*] {
        read_liberty $lib
    }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
}
source constraints/${level}_${mode}.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Units as in sign-off's own copies
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
