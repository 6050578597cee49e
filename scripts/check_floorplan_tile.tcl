# ============================================================================
# check_floorplan_tile.tcl  Placed tile against floorplan and scan targets
# ============================================================================

# openroad -exit scripts/check_floorplan_tile.tcl, from the project's root.
# TILE_ODB names the database, the placed tile by default.

source flow/common/procs.tcl

set odb_file [expr {[info exists ::env(TILE_ODB)] ? $::env(TILE_ODB) : "build/pse_tile/results/base/3_place.odb"}]

# Utilization bound after placement repair, in percent of the core
set utilization_limit 68.0
set pin_layer         M5
set top_layer         M6

# ============================================================================
# Flow settings
# ============================================================================

proc read_settings {files} {
    set settings {}
    foreach name $files {
        set handle [open $name]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
                dict set settings $key $value
            }
        }
        close $handle
    }
    return $settings
}

set settings [read_settings {flow/common/config.mk flow/tile/config.mk}]

set failures 0
proc result {name passed detail} {
    upvar #0 failures failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

if {![file exists $odb_file]} {
    result database 0 "$odb_file is missing"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

puts "Tile database $odb_file"

# ============================================================================
# Outline
# ============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
set on_grid [expr {abs($width / 0.432 - round($width / 0.432)) < 1e-6
                   && abs($height / 0.54 - round($height / 0.54)) < 1e-6}]
result outline_grid $on_grid [format "%.3f x %.3f um, width on 0.432 um, height on 0.54 um" $width $height]

set tall [expr {$height > 3 * $width}]
result outline_shape $tall [format "height %.1f um over width %.1f um" $height $width]

set centred [expr {[$core yMin] - [$die yMin] == [$die yMax] - [$core yMax]}]
result core_centre $centred [format "core %.3f to %.3f um in a %.3f um die" \
    [um [$core yMin]] [um [$core yMax]] $height]

# ============================================================================
# Utilization
# ============================================================================

set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^DFF} [$master getName]]} {
        incr plain_flops
    }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
result utilization_target [expr {[dict get $settings TILE_UTILIZATION] == 62}] \
    "floorplan sized at [dict get $settings TILE_UTILIZATION]% with scan flip-flops, specification 62%"
result utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of the core with taps and scan flip-flops, limit %.1f%%" $utilization $utilization_limit]

result scan_replaced [expr {$plain_flops == 0}] "$plain_flops flip-flops without scan"

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set good 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set good [expr {[[$box getTechLayer] getName] eq $pin_layer
                            && [$box yMax] == [$die yMax]
                            && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]}]
        }
    }
    if {!$good} {
        lappend misplaced [$bterm getName]
    }
}
result pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] signal pins off the north edge or off $pin_layer [lrange $misplaced 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above [$net getName]
            }
        }
    }
}
result max_layer_setting [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], limit $top_layer"
result supply_layers [expr {[llength $above] == 0}] "[llength $above] supply shapes above $top_layer"

# ============================================================================
# M6 straps
# ============================================================================

set pitch  [dict get $settings STRAP_PITCH]
set centre [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
foreach {net_name phase} {VDD 0.0 VSS 0.5} {
    set offsets {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer && [$box getDX] > [$box getDY]} {
                lappend offsets [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $centre}]
            }
        }
    }
    set offsets [lsort -real -unique $offsets]
    set off_pattern 0
    foreach offset $offsets {
        set pitches [expr {$offset / $pitch - $phase}]
        if {abs($pitches - round($pitches)) > 1e-3} {
            incr off_pattern
        }
    }
    set mirrored [lsort -real [lmap offset $offsets { expr {-$offset} }]]
    set symmetric [expr {[llength $offsets] > 0 && $off_pattern == 0}]
    foreach offset $offsets other $mirrored {
        if {abs($offset - $other) > 1e-3} {
            set symmetric 0
        }
    }
    result straps_$net_name $symmetric [format "%d straps, %d off the centre plus %s pitches of %s um" \
        [llength $offsets] $off_pattern [expr {$phase == 0 ? "whole" : "half"}] $pitch]
}

# ============================================================================
# Scan chains
# ============================================================================

lassign [dict get $settings SCAN_CHAINS] clock first count
set on_chain {}
for {set chain $first} {$chain < $first + $count} {incr chain} {
    if {[catch {trace_chain $block "scan_in\[$chain\]"} traced]} {
        result chain_$chain 0 $traced
        continue
    }
    lassign $traced flops end
    result chain_$chain [expr {$end eq "scan_out\[$chain\]"}] "[llength $flops] flip-flops to $end"
    lappend on_chain {*}$flops
}

set scan_flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
set missing [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
result chain_cover [expr {$missing == 0 && [llength $on_chain] == [llength $scan_flops]}] \
    "[llength $on_chain] of [llength $scan_flops] scan flip-flops on $count chains"

# ============================================================================
# Verdict
# ============================================================================

puts "Not checked: timing, routing, IR drop, tap distances, the top's M8 pattern and via stacks"
if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
