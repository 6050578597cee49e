# ============================================================================
# flat_timing.tcl  Flat timing of the routed top across the tile boundary
# ============================================================================

# Usage, one mode and one corner a session, in sta:
#   FLAT_TOP_V=<top netlist>   FLAT_TOP_SPEF=<top SPEF>
#   FLAT_TILE_V=<tile netlist> FLAT_TILE_SPEF=<tile SPEF>
#   FLAT_MODE=func|shift       FLAT_CORNER=slow|fast
#   [FLAT_SDC=<constraints>]   (default: the mode's sign-off SDC)
#   sta -exit scripts/flat_timing.tcl
#
# Both netlists are linked into one design, the top's SPEF is read on the
# top and the tile's SPEF on each of the sixteen copies, and the mode's
# sign-off SDC sets the clocks, uncertainty, 5% derates, case analysis and
# exceptions. Every path that enters or leaves a tile is timed for setup
# and hold at the corner's Liberty (SS or FF, every Vt flavour). The script
# exits 1 on any negative slack, and also when a file is missing, when a
# group holds no path, when a driver has no parasitics, or when an endpoint
# has no timing check. scripts/handoff_table.tcl writes the hand-off table
# from the same flat design.
#
# One corner is loaded a session, as sign-off times them: with several
# corners loaded, the fast corner can get slow delays on clock paths.

set root [file normalize [file join [file dirname [info script]] ..]]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file readable $path]} {
        puts "FAIL: $name: $path cannot be read"
        exit 1
    }
    return $path
}

set top_v     [need_file FLAT_TOP_V]
set top_spef  [need_file FLAT_TOP_SPEF]
set tile_v    [need_file FLAT_TILE_V]
set tile_spef [need_file FLAT_TILE_SPEF]
set mode      [need FLAT_MODE]
set corner    [need FLAT_CORNER]
if {$mode ni {func shift}} {
    puts "FAIL: FLAT_MODE $mode is neither func nor shift"
    exit 1
}
if {$corner ni {slow fast}} {
    puts "FAIL: FLAT_CORNER $corner is neither slow nor fast"
    exit 1
}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc [need_file FLAT_SDC]
} else {
    set sdc [file join $root constraints pse_top_$mode.sdc]
}

# ============================================================================
# Design at one corner
# ============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tag [dict get {slow SS fast FF} $corner]
# The date pattern keeps the kit's second SIMPLE_RVT_FF file out, whose
# library name clashes with the first
foreach flavour {L R SL} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_2\[12\]????.lib*]]
    if {![llength $files]} {
        puts "FAIL: no ${flavour}VT $tag Liberty in $platform/lib/NLDM"
        exit 1
    }
    foreach file $files {
        read_liberty $file
    }
}

read_verilog $tile_v
read_verilog $top_v
link_design pse_top

set tiles [get_cells u_tile*]
if {[llength $tiles] != 16} {
    puts "FAIL: [llength $tiles] tile copies in the top, 16 expected"
    exit 1
}

read_spef $top_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# The tree is built: port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Shift mode holds scan_en at 1, which forces every clock gate open. An ICG
# cell whose SE is held at 1 passes no clock edge in OpenSTA, which would
# leave the registers behind it untimed. Holding SE at 0 on the gates alone
# leaves their enable free, so the clock passes through the same CLK to
# GCLK arc, as it does with the gate forced open.
# Instance names hold brackets, which a pattern would read as a class
proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq $name} {
            return $pin
        }
    }
    puts "FAIL: [get_full_name $cell] has no pin $name"
    exit 1
}

set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {$mode eq "shift"} {
    # The timer warns at each gate that the value held differs from the one
    # that scan_en propagates (STA-1521), which is the intent here
    suppress_msg 1521
    foreach gate $gates {
        set_case_analysis 0 [pin_of $gate SE]
    }
}

puts "Flat timing, mode $mode, corner $corner ($tag), [llength $tiles] tile copies, [llength $gates] clock gates"
puts "  top  $top_v"
puts "       $top_spef"
puts "  tile $tile_v"
puts "       $tile_spef"
puts "  sdc  $sdc"
puts ""

set failed 0

# ============================================================================
# Parasitics and clocks
# ============================================================================

# Every driver with a load must be annotated. A driver whose net has no
# load has no wires to annotate: the clock tree's dummy loads (clkload*),
# whose outputs are left open, and the top's unread inputs (hburst, hprot,
# htrans[0]).
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $text] "\n"]
if {![regexp {^Found (\d+) unannotated drivers\.$} [string trim [lindex $lines 0]] -> unannotated]} {
    puts "FAIL: report_parasitic_annotation printed no count of unannotated drivers"
    puts [join [lrange $lines 0 5] "\n"]
    exit 1
}
# A driver whose net crosses the tile boundary has its wires in two files,
# so the count of partly annotated drivers is printed, not judged
set partial ""
set names {}
foreach line [lrange $lines 1 end] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        break
    }
    if {$line ne ""} {
        lappend names $line
    }
}
if {$partial eq ""} {
    puts "FAIL: report_parasitic_annotation printed no count of partly annotated drivers"
    exit 1
}
if {[llength $names] != $unannotated} {
    puts "FAIL: report_parasitic_annotation counted $unannotated unannotated drivers and listed [llength $names]"
    exit 1
}
# The loads of a driver: the leaf pins and top-level ports that its net
# reaches across the hierarchy and that read it
proc loads_of {pin} {
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        set direction [get_property $other direction]
        if {$other ne $pin && ([$other is_top_level_port] ? $direction ne "input" : $direction ne "output")} {
            incr loads
        }
    }
    $pins finish
    return $loads
}
set loaded {}
set open 0
foreach name $names {
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            puts "FAIL: unannotated driver $name is neither a pin nor a port"
            exit 1
        }
        set pin [sta::get_port_pin [lindex $port 0]]
    }
    if {[loads_of $pin]} {
        lappend loaded $name
    } else {
        incr open
    }
}
puts "Unannotated drivers: [llength $loaded] with a load, $open without one; partly annotated: $partial"
if {[llength $loaded]} {
    puts "FAIL: [llength $loaded] drivers with a load have no parasitics"
    puts [join [lrange $loaded 0 40] "\n"]
    set failed 1
}

# Timing is brought up to date first, so that only the check's own lines
# are read below
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# An endpoint left without a check would pass unseen: a register behind a
# clock gate that passes no edge, or a port without a budget. Every
# endpoint of the flat design must be constrained, but for the first stages
# of the two synchronizers of rst_core_n. That input is asynchronous and
# has no input delay, so OpenSTA leaves its set_max_delay bound without an
# arrival and the two D pins without a check; no path into or out of a tile
# ends there.
set allowed {u_reset.u_core_sync.first_stage* u_reset.u_core_fab_sync.first_stage*}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set allowed_found {}
set lines [split [string trim $text] "\n"]
if {[llength $lines] && ![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
    puts "FAIL: check_setup printed a line that this script does not read"
    puts $text
    exit 1
}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    set known 0
    foreach pattern $allowed {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {$known} {
        lappend allowed_found $name
    } else {
        lappend unconstrained $name
    }
}
if {[llength $lines] && $count != [llength $allowed_found] + [llength $unconstrained]} {
    puts "FAIL: check_setup counted $count unconstrained endpoints and listed [expr {[llength $lines] - 1}]"
    exit 1
}
puts "Unconstrained endpoints: [llength $unconstrained], besides the reset synchronizers' first stages ([llength $allowed_found])"
if {[llength $unconstrained]} {
    puts "FAIL: [llength $unconstrained] endpoints have no timing check"
    puts [join [lrange $unconstrained 0 40] "\n"]
    set failed 1
}
puts ""

# ============================================================================
# Paths into and out of the tiles
# ============================================================================

# Input pins but the clock, which starts the tile's own tree
set into {}
set out_of {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        if {$direction eq "input" && $name ne "clk_core"} {
            lappend into $pin
        } elseif {$direction eq "output"} {
            lappend out_of $pin
        }
    }
}
if {![llength $into] || ![llength $out_of]} {
    puts "FAIL: no tile input or output pins found"
    exit 1
}
puts "Tile pins: [llength $into] inputs (clock left out), [llength $out_of] outputs"
puts ""


puts [format "%-24s %-6s %12s %10s  %s" Group Check "Slack (ps)" Violating "Worst path"]
puts [format "%-24s %-6s %12s %10s  %s" [string repeat - 24] ------ [string repeat - 12] [string repeat - 10] [string repeat - 40]]

set worst_paths {}
foreach {group pins} [list "into the tiles" $into "out of the tiles" $out_of] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts [format "%-24s %-6s %12s" $group $check "no path"]
            puts "FAIL: no $check path $group"
            set failed 1
            continue
        }
        # A path object lasts only until the next search: its slack and
        # end points are read at once
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        set from  [get_property $path startpoint]
        set to    [get_property $path endpoint]
        set violating 0
        if {$slack < 0} {
            set violating [llength [find_timing_paths -through $pins -path_delay $delay \
                                        -group_path_count 100000 -endpoint_path_count 1 \
                                        -slack_max 0 -sort_by_slack]]
            set failed 1
            lappend worst_paths [list $delay $from $pins $to]
        }
        puts [format "%-24s %-6s %12.1f %10d  %s -> %s" $group $check $slack $violating \
                  [get_full_name $from] [get_full_name $to]]
        flush stdout
    }
}
puts ""

# ============================================================================
# Verdict
# ============================================================================

foreach worst $worst_paths {
    lassign $worst delay from pins to
    report_checks -path_delay $delay -from $from -through $pins -to $to \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 1
}

if {$failed} {
    puts "FLAT TIMING FAIL: mode $mode, corner $corner"
    exit 1
}
puts "FLAT TIMING PASS: mode $mode, corner $corner"
exit 0
