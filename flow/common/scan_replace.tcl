# ============================================================================
# scan_replace.tcl  Swap every flip-flop for its ASAP7 scan twin
# ============================================================================

# ORFS's own scan insertion does not serve ASAP7, so each DFFHQNxN becomes
# the SDFHxN of its flavour here, with SE on scan_en. SI stays open until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ============================================================================
# Replacement
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set replaced 0
foreach inst $flops {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        error "no scan twin for [$inst getName] ($name)"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

utl::report "Scan replacement: $replaced flip-flops swapped for SDFH"
