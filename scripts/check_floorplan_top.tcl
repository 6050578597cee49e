# ============================================================================
# check_floorplan_top.tcl  Floorplan and scan targets of the placed top
# ============================================================================

# Usage: TOP_ODB=<placed top> [TILE_ODB=<tile after scan replacement>]
#        openroad -exit -no_splash scripts/check_floorplan_top.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common procs.tcl]

set tile_odb [expr {[info exists ::env(TILE_ODB)] ? $::env(TILE_ODB) \
    : [file join $root build pse_tile results base 2_1_floorplan.odb]}]

set max_plain_channel 10.0
set tile_utilization  62.0

set passed 0
set failed 0

proc verdict {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
        incr ::passed
    } else {
        puts "FAIL $name: $text"
        incr ::failed
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
    return [corners [$object getBBox]]
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# ============================================================================
# Tiles and orientations
# ============================================================================

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pse_tile"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set tiles $index $inst
    }
}
verdict [expr {[dict size $tiles] == 16}] tiles "[dict size $tiles] pse_tile instances"

set die_middle [expr {($die_y0 + $die_y1) / 2}]
set south {}
set north {}
set wrong {}
dict for {index inst} $tiles {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y1 <= $die_middle} {
        lappend south $inst
        set expected R0
    } else {
        lappend north $inst
        set expected MX
    }
    if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {![llength $wrong]}] orientation "R0 south, MX north[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"

proc by_x {insts} {
    return [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $entry 1 }]
}
set south [by_x $south]
set north [by_x $north]
set aligned [expr {[llength $south] == 8 && [llength $north] == 8}]
foreach lower $south upper $north {
    if {$lower eq "" || $upper eq "" || [[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
        set aligned 0
    }
}
verdict $aligned columns "eight tiles in each row, in aligned columns"

set spine_y0 [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set spine_y1 [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
puts "INFO spine [um [expr {$spine_y1 - $spine_y0}]] um from y [um $spine_y0] to [um $spine_y1]"

# ============================================================================
# Channels
# ============================================================================

# The widest gap of the south row, between columns feed_column and the next,
# is the feed channel in the south row and the north gap in the north row,
# and must hold the top's cells. Every other gap is a plain channel, at most
# max_plain_channel wide and free of cells.
proc cells_in {block box} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[overlaps [box_of $inst] $box]} {
            incr count
        }
    }
    return $count
}

set feed_column 0
set feed_width 0
for {set column 0} {$column < 7} {incr column} {
    set width [expr {[[[lindex $south [expr {$column + 1}]] getBBox] xMin] - [[[lindex $south $column] getBBox] xMax]}]
    if {$width > $feed_width} {
        set feed_column $column
        set feed_width $width
    }
}
set next_column [expr {$feed_column + 1}]

set widest 0
foreach row [list $south $north] name {south north} {
    for {set column 0} {$column < 7} {incr column} {
        lassign [box_of [lindex $row $column]] x0 y0 x1 y1
        set next [[[lindex $row [expr {$column + 1}]] getBBox] xMin]
        set gap [list $x1 $y0 $next $y1]
        set cells [cells_in $block $gap]
        set width [expr {($next - $x1) / double($dbu)}]
        if {$column == $feed_column} {
            verdict [expr {$cells > 0}] gap_$name "[format %.3f $width] um between columns $feed_column and $next_column holds $cells cells"
        } else {
            set widest [expr {max($widest, $width)}]
            verdict [expr {$width <= $max_plain_channel && $cells == 0}] channel_${name}_$column \
                "[format %.3f $width] um, $cells cells"
        }
    }
}
puts "INFO widest plain channel [format %.3f $widest] um, limit $max_plain_channel um"

# ============================================================================
# Pin sides
# ============================================================================

set feed_x0 [[[lindex $south $feed_column] getBBox] xMax]
set feed_x1 [[[lindex $south $next_column] getBBox] xMin]

proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [box_of $bterm] x0 y0 x1 y1
    if {$x0 == $die_x0} { return west }
    if {$x1 == $die_x1} { return east }
    if {$y0 == $die_y0} { return south }
    if {$y1 == $die_y1} { return north }
    return inside
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

set misplaced {}
set counts [dict create west 0 east 0 south 0]
set used_sites {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
        cand_*  { set edge west }
        tok_*   { set edge east }
        default { set edge south }
    }
    lassign [box_of $bterm] x0 y0 x1 y1
    set actual [pin_edge $bterm]
    set layer  [pin_layer $bterm]
    set ok [expr {$actual eq $edge}]
    if {$edge eq "south"} {
        set ok [expr {$ok && $x0 >= $feed_x0 && $x1 <= $feed_x1 && $layer in {M5 M7}}]
    } else {
        set ok [expr {$ok && $y0 >= $spine_y0 && $y1 <= $spine_y1 && $layer in {M4 M6}}]
    }
    if {!$ok} {
        lappend misplaced "$name ($actual $layer)"
    }
    dict incr counts $edge
    if {$edge eq "west"} {
        lappend used_sites "$layer [expr {($y0 + $y1) / 2}]"
    }
}
verdict [expr {![llength $misplaced]}] pin_sides \
    "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south] in the feed channel[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"

# Candidate pin sites: every other M4 and M6 track on the spine's west face
set available 0
foreach name {M4 M6} {
    set index 0
    foreach y [[$block findTrackGrid [$tech findLayer $name]] getGridY] {
        if {$y > $spine_y0 && $y < $spine_y1 && $index % 2 == 0} {
            incr available
        }
        incr index
    }
}
set candidates [dict get $counts west]
set distinct [llength [lsort -unique $used_sites]]
verdict [expr {$candidates == $distinct && $candidates <= $available}] candidate_sites \
    "$candidates candidate pins on $distinct sites, $available sites at half the M4 and M6 tracks"

# ============================================================================
# Stacked vias from tile M6 to top M8
# ============================================================================

# Tile M6 shapes of a net, in die coordinates, for R0 and MX only
proc tile_straps {inst net} {
    lassign [box_of $inst] x0 y0 x1 y1
    set master [$inst getMaster]
    set height [$master getHeight]
    set straps {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                if {[$inst getOrient] eq "MX"} {
                    lappend straps [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] \
                        [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}]]
                } else {
                    lappend straps [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                        [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
                }
            }
        }
    }
    return $straps
}

# Via boxes of a net between two layers
proc net_vias {block net bottom top} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
                lappend vias [corners $sbox]
            }
        }
    }
    return $vias
}

set missing {}
set lowest ""
foreach net {VDD VSS} {
    set lower [net_vias $block $net M6 M7]
    set upper [net_vias $block $net M7 M8]
    dict for {index inst} $tiles {
        set straps [tile_straps $inst $net]
        set stacks 0
        foreach via $lower {
            if {![overlaps $via [box_of $inst]]} {
                continue
            }
            set on_strap 0
            foreach strap $straps {
                if {[overlaps $via $strap]} {
                    set on_strap 1
                }
            }
            set stacked 0
            foreach above $upper {
                if {[overlaps $via $above]} {
                    set stacked 1
                    break
                }
            }
            incr stacks [expr {$on_strap && $stacked}]
        }
        if {$stacks == 0} {
            lappend missing "[$inst getName] $net"
        }
        if {$lowest eq "" || $stacks < [lindex $lowest 0]} {
            set lowest [list $stacks "[$inst getName] $net"]
        }
    }
}
verdict [expr {![llength $missing]}] via_stacks \
    "M6-M7-M8 stacks on every tile and net, fewest [lindex $lowest 0] ([lindex $lowest 1])[expr {[llength $missing] ? ", none on: $missing" : ""}]"

# ============================================================================
# Routing layers
# ============================================================================

set file   [open [file join $root flow top config.mk]]
set config [read $file]
close $file
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
verdict [expr {$min_layer eq "M2" && $max_layer eq "M7"}] routing_layers "flow routes signals on $min_layer to $max_layer"

# The tile must leave M7 free, so that the top crosses it only there
set tile_layers {}
foreach box [[[dict get $tiles 0] getMaster] getObstructions] {
    lappend tile_layers [[$box getTechLayer] getName]
}
set tile_layers [lsort -unique $tile_layers]
verdict [expr {[lsearch -regexp $tile_layers {^M[7-9]$}] < 0}] tile_obstructions "tile obstructs $tile_layers"

set grid_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                dict set grid_layers $net [[$sbox getTechLayer] getName] 1
            }
        }
    }
}
set top_grid 1
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $grid_layers $net $layer]} {
            set top_grid 0
        }
    }
}
verdict $top_grid power_layers "VDD on [lsort [dict keys [dict get $grid_layers VDD]]], VSS on [lsort [dict keys [dict get $grid_layers VSS]]]"

# Layers of a routed net's wire, from its paths and their shapes
proc wire_layers {wire} {
    set layers {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        dict set layers [[$path cget -layer] getName] 1
        while {[$paths getNextShape $shape]} {
            dict set layers [[$shape cget -layer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Signal wires stay on the routing layers; CHECK_MAX_SIGNAL_LAYER lowers the
# bound to see the check fail
set max_signal [expr {[info exists ::env(CHECK_MAX_SIGNAL_LAYER)] ? $::env(CHECK_MAX_SIGNAL_LAYER) : "M7"}]
set above {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $max_signal] getRoutingLevel]} {
        lappend above [$layer getName]
    }
}
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    foreach layer [wire_layers $wire] {
        if {$layer in $above} {
            incr high
        }
    }
}
verdict [expr {$high == 0}] signal_layers "$high signal nets with wires above $max_signal"

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 2 hold the core domain and chain 3 the fabric domain
set on_chain [dict create]
set chain_ok 1
for {set chain 0} {$chain < 4} {incr chain} {
    if {[catch {trace_chain $block "scan_in\[$chain\]"} result]} {
        verdict 0 chain_$chain $result
        set chain_ok 0
        continue
    }
    lassign $result flops port
    set clocks [lsort -unique [lmap inst $flops { clock_source [$inst findITerm CLK] }]]
    set expected [expr {$chain == 3 ? "clk_fab" : "clk_core"}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    foreach inst $flops {
        dict incr on_chain $inst
    }
    verdict [expr {$port eq "scan_out\[$chain\]" && $clocks eq $expected && ![string match *first_stage* $last] && [llength $flops]}] \
        chain_$chain "[llength $flops] flip-flops on $clocks to $port, last $last"
}

set loose 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set count [expr {[dict exists $on_chain $inst] ? [dict get $on_chain $inst] : 0}]
    if {[is_scan_flop $inst] && $count != 1} {
        incr loose
    }
    if {[regexp {^DFF} $name]} {
        incr plain
    }
}
verdict [expr {$loose == 0 && $plain == 0}] chain_cover "[dict size $on_chain] scan flip-flops on the top chains, $loose off them or on two, $plain without scan"

# Tile t takes scan_in[4 + 2t + k] and gives scan_out[4 + 2t + k]
proc reaches {net target} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
            return 1
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && [reaches [[output_iterm $inst] getNet] $target]} {
            return 1
        }
    }
    return 0
}

set broken {}
dict for {index inst} $tiles {
    for {set k 0} {$k < 2} {incr k} {
        set port [expr {4 + 2 * $index + $k}]
        set input [[$block findBTerm "scan_in\[$port\]"] getNet]
        if {![reaches $input [$inst findITerm "scan_in\[$k\]"]]} {
            lappend broken "scan_in\[$port\]"
        }
        set output [[$inst findITerm "scan_out\[$k\]"] getNet]
        set found 0
        foreach bterm [lsort -unique [lmap entry [scan_loads $output] { expr {[string match *dbBTerm* $entry] ? [$entry getName] : ""} }]] {
            if {$bterm eq "scan_out\[$port\]"} {
                set found 1
            }
        }
        if {!$found} {
            lappend broken "scan_out\[$port\]"
        }
    }
}
verdict [expr {![llength $broken]}] tile_chains "32 tile chains pass to scan_in/scan_out 4 to 35[expr {[llength $broken] ? ", broken: $broken" : ""}]"

# ============================================================================
# Tile utilization after scan replacement
# ============================================================================

if {![file exists $tile_odb]} {
    verdict 0 tile_utilization "no tile database at $tile_odb"
} else {
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_odb
    set tile_block [[$tile_db getChip] getBlock]
    set area 0.0
    set scan 0
    set plain 0
    foreach inst [$tile_block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr scan  [is_scan_flop $inst]
        incr plain [regexp {^DFF} [$master getName]]
    }
    lassign [corners [$tile_block getCoreArea]] x0 y0 x1 y1
    set utilization [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
    verdict [expr {$plain == 0 && $scan > 0 && $utilization <= $tile_utilization}] tile_utilization \
        "[format %.1f $utilization]% of the tile core with $scan scan flip-flops and $plain plain ones, limit $tile_utilization%"
}

# ============================================================================
# Verdict
# ============================================================================

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
