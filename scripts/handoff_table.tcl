# ============================================================================
# handoff_table.tcl  Worst slack of the three hand-off path groups
# ============================================================================

# Usage, flat timing of the routed top in sta:
#   HANDOFF_TOP_V=<top netlist> HANDOFF_TOP_SPEF=<top SPEF>
#   HANDOFF_TILE_V=<tile netlist> HANDOFF_TILE_SPEF=<tile SPEF>
#   sta -exit scripts/handoff_table.tcl
# or, with the tile as its Liberty view, in openroad:
#   HANDOFF_ODB=<placed or routed top> HANDOFF_TILE_LIB=<tile slow Liberty>
#   [HANDOFF_SPEF=<top SPEF of the routed top>]
#   openroad -exit -no_splash scripts/handoff_table.tcl

set root [file normalize [file join [file dirname [info script]] ..]]

# ============================================================================
# Design at the slow corner
# ============================================================================

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach flavour {L R SL} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
        read_liberty $file
    }
}

if {[info exists ::env(HANDOFF_ODB)]} {
    set source "$::env(HANDOFF_ODB) with the tile as $::env(HANDOFF_TILE_LIB)"
    read_liberty $::env(HANDOFF_TILE_LIB)
    read_db $::env(HANDOFF_ODB)
    if {[info exists ::env(HANDOFF_SPEF)]} {
        # Routed top with its extracted wires, timed as sign-off times it
        append source " and [file tail $::env(HANDOFF_SPEF)]"
        read_spef $::env(HANDOFF_SPEF)
        set ::clock_tree_built 1
        read_sdc [file join $root constraints pse_top_func.sdc]
    } else {
        read_sdc [file join $root constraints pse_top_func.sdc]
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }

    # Before the clock tree the clocks stay ideal, since the clock port's
    # driving cell would otherwise drive every register directly.
    if {[llength [get_cells -quiet clkbuf_*]]} {
        set_propagated_clock [all_clocks]
    }
} else {
    set source "flat $::env(HANDOFF_TOP_V) and $::env(HANDOFF_TILE_V) with SPEF"
    read_verilog $::env(HANDOFF_TILE_V)
    read_verilog $::env(HANDOFF_TOP_V)
    link_design pse_top
    read_spef $::env(HANDOFF_TOP_SPEF)
    foreach tile [get_cells u_tile*] {
        read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
    }
    # The tree is built: port budgets count from the registers' mean arrival
    set ::clock_tree_built 1
    read_sdc [file join $root constraints pse_top_func.sdc]
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Registers of the plan's pipeline
# ============================================================================

proc registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {![llength $found]} {
            error "no register matches $pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

set candidate_ports [get_ports {cand_valid cand_patch[*] cand_count[*] cand_row[*] cand_seg[*] cand_sow cand_eow}]
set c0 [registers {u_cand_in.c0_*}]
set c1 [registers {u_select.c1_*}]
set c2 [registers {u_compact.c2_* u_drain.c2_*}]
set c3 [registers {u_drain.bc_*}]
set r  [registers {u_result.tok_*}]
set token_ports [get_ports {tok_valid tok_data[*] tok_x[*] tok_y[*] tok_eow tok_active}]

# The tile's pins separate the top from the tile. In flat timing the paths
# run on to the tile's own registers, with its Liberty they end at the pins.
set broadcast_pins [get_pins {u_tile*/bc_valid u_tile*/bc_data[*] u_tile*/bc_x[*] u_tile*/bc_y[*]}]
set result_pins    [get_pins {u_tile*/res_data[*]}]

# ============================================================================
# Worst slack per group
# ============================================================================

set groups [list \
    "candidate port to C0"                  [list -from $candidate_ports -to $c0] \
    "port, C0 and C1 to C1 and C2"          [list -from [concat $candidate_ports $c0 $c1] -to [concat $c1 $c2]] \
    "C3 to tile input registers"            [list -from $c3 -through $broadcast_pins] \
    "tile result registers to R and port"   [list -through $result_pins -to [concat $r $token_ports]]]

puts "Hand-off timing, setup at the slow corner, from $source"
puts "Clocks [expr {[llength [get_cells -quiet clkbuf_*]] || ![info exists ::env(HANDOFF_ODB)] ? "propagated" : "ideal, before the clock tree"}]"
puts ""
puts [format "%-38s %12s  %s" Group "Slack (ps)" "Worst path"]
puts [format "%-38s %12s  %s" [string repeat - 38] [string repeat - 12] [string repeat - 40]]

set empty 0
foreach {name arguments} $groups {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "%-38s %12s  %s" $name "no path" ""]
        incr empty
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set from  [get_full_name [get_property $path startpoint]]
    set to    [get_full_name [get_property $path endpoint]]
    puts [format "%-38s %12.1f  %s -> %s" $name $slack $from $to]
}

if {$empty} {
    puts "$empty path groups hold no path"
    exit 1
}
