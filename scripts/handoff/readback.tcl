# ============================================================================
# readback.tcl  Read one hand-off view back with its tool
# ============================================================================

# HANDOFF_VIEW names the kind (lef, lib, verilog, spef, sdc) and HANDOFF_FILE
# the view. SPEF and SDC are read onto HANDOFF_VERILOG, which is linked with
# the cell libraries of HANDOFF_CORNER and the macros' HANDOFF_MACRO_LIBS.
source [file dirname [info script]]/common.tcl

set view  $::env(HANDOFF_VIEW)
set file  $::env(HANDOFF_FILE)
set level $::env(HANDOFF_LEVEL)

proc fail {message} {
    puts "READBACK FAIL $::view $::file: $message"
    exit 1
}

proc nonempty {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty: $path"
    }
}

# Warnings and errors of a read, such as a black box or an unknown object
proc clean {text} {
    foreach line [split $text \n] {
        if {[regexp -nocase {^\[?(warning|error)} $line]} {
            fail $line
        }
    }
}

proc link_netlist {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set corner $::env(HANDOFF_CORNER)
    foreach flavour {L R SL} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[12\]????.lib*] {
            read_liberty $lib
        }
    }
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
        nonempty $lib
        read_liberty $lib
    }
    nonempty $::env(HANDOFF_VERILOG)
    set text [captured {
        read_verilog $::env(HANDOFF_VERILOG)
        link_design $::level
    }]
    clean $text
    set count [llength [get_cells *]]
    if {$count == 0} {
        fail "$::level links with no instances"
    }
    return $count
}

nonempty $file
if {[catch {
    switch $view {
        lef {
            set platform $::env(FLOW_HOME)/platforms/asap7
            read_lef [lindex [glob $platform/lef/asap7_tech_1x_*.lef] 0]
            read_lef $file
            set master [[ord::get_db] findMaster $level]
            if {$master eq "NULL"} {
                fail "no macro $level"
            }
            set pins 0
            foreach term [$master getMTerms] {
                if {![llength [$term getMPins]]} {
                    fail "pin [$term getName] has no shape"
                }
                incr pins
            }
            if {$pins == 0} {
                fail "macro $level has no pins"
            }
            set result "macro $level [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $pins pins"
        }
        lib {
            clean [captured { read_liberty $file }]
            set cell [get_lib_cells -quiet */$level]
            if {$cell eq ""} {
                fail "no cell $level"
            }
            set pins [llength [get_lib_pins */$level/*]]
            set arcs [llength [$cell timing_arc_sets]]
            if {$arcs == 0} {
                fail "cell $level has no timing arcs"
            }
            set result "cell $level, $pins pins, $arcs arc sets"
        }
        verilog {
            set ::env(HANDOFF_VERILOG) $file
            set result "[link_netlist] instances, every cell linked"
        }
        spef {
            set cells [link_netlist]
            clean [captured { read_spef $file }]
            set open [check_annotation $file]
            set result "$cells instances, parasitics on every loaded net ($open unloaded drivers without)"
        }
        sdc {
            # write_sdc's sections, of which a file cut at a line end lacks the last
            set stream [open $file]
            set text [read $stream]
            close $stream
            foreach section {"Timing Constraints" "Environment" "Design Rules"} {
                if {[string first "# $section" $text] < 0} {
                    fail "no section $section, the file is cut short"
                }
            }
            set cells [link_netlist]
            set_cmd_units -time ns -capacitance fF -resistance kohm
            clean [captured { read_sdc $file }]
            set clocks {}
            foreach clock [all_clocks] {
                lappend clocks "[get_name $clock] [sta::format_time [$clock period] 3] ns"
            }
            if {![llength $clocks]} {
                fail "no clock"
            }
            set result "clocks [join [lsort $clocks] {, }] on $cells instances"
        }
        default {
            fail "unknown view kind $view"
        }
    }
} message]} {
    fail [lindex [split $message \n] 0]
}
puts "READBACK PASS $view $file: $result"
