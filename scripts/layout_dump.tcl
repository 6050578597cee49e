# ============================================================================
# layout_dump.tcl  Boxes of a placed database for its picture
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Cells by kind, with the fence they belong to
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind tile
    } elseif {[string match TAP* [$master getName]]} {
        set kind tap
    } elseif {![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[set group [$inst getGroup]] ne "NULL"} {
        set kind "cell_[$group getName]"
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
