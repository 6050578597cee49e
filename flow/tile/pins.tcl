# ============================================================================
# pins.tcl  Tile pins on the spine-facing north edge
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Order along the edge, west to east
# ============================================================================

# Pins on a horizontal edge leave on a vertical layer. M5 is the highest one
# below the tile's M6 and matches the top's M5 tracks.
set pin_layer  M5
set pin_length 0.24

proc bus_bits {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Chain 0 at the west end and chain 1 at the east end, the broadcast and the
# configuration bus in data-flow order between them, and the result last
set order [list scan_in\[0\] scan_out\[0\] scan_en test_mode rst_n bc_valid]
foreach pattern {bc_x* bc_y* bc_data* cfg_we cfg_addr* cfg_wdata* res_data*} {
    lappend order {*}[bus_bits $block $pattern]
}
lappend order scan_out\[1\] scan_in\[1\]

set placed [llength $order]
incr placed
if {$placed != [llength [$block getBTerms]]} {
    error "pin order lists $placed of [llength [$block getBTerms]] tile ports"
}

# ============================================================================
# Slots on the M5 tracks
# ============================================================================

set layer  [$tech findLayer $pin_layer]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x > [$die xMin] + $dbu && $x < [$die xMax] - $dbu} {
        lappend tracks $x
    }
}

# clk_core takes the middle track, where the top's trunk taps the column, and
# the other pins spread evenly over the tracks on either side of it
set middle [expr {[llength $tracks] / 2}]
set clock_x [lindex $tracks $middle]
set clearance 4
set slots [concat [lrange $tracks 0 [expr {$middle - $clearance}]] \
                  [lrange $tracks [expr {$middle + $clearance}] end]]
set step [expr {double([llength $slots] - 1) / ([llength $order] - 1)}]

set pin_y [expr {([$die yMax] - $pin_length * $dbu / 2.0) / $dbu}]

place_pin -pin_name clk_core -layer $pin_layer \
    -location [list [expr {double($clock_x) / $dbu}] $pin_y] \
    -pin_size [list 0.024 $pin_length]

set index 0
foreach name $order {
    set x [lindex $slots [expr {round($index * $step)}]]
    place_pin -pin_name $name -layer $pin_layer \
        -location [list [expr {double($x) / $dbu}] $pin_y] \
        -pin_size [list 0.024 $pin_length]
    incr index
}
