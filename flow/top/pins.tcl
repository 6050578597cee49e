# ============================================================================
# pins.tcl  Top ports on the spine faces and the feed channel
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set outline [pse_outline]
set dbu     [dict get $outline dbu]
lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $outline spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $outline feed] feed_x0 feed_x1

# Bits of a bus in index order
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# Every other track of each layer between two coordinates, as {position layer}
proc half_tracks {block tech layers low high vertical} {
    set sites {}
    foreach name $layers {
        set grid [$block findTrackGrid [$tech findLayer $name]]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set index 0
        foreach track $tracks {
            if {$track >= $low && $track <= $high && $index % 2 == 0} {
                lappend sites [list $track $name]
            }
            incr index
        }
    }
    return [lsort -integer -index 0 $sites]
}

# Pins in order onto sites spread evenly over the list
proc place_in_order {names sites edge} {
    if {[llength $names] > [llength $sites]} {
        error "[llength $names] pins on the $edge edge, [llength $sites] sites"
    }
    set step [expr {[llength $names] > 1 ? double([llength $sites] - 1) / ([llength $names] - 1) : 0}]
    set index 0
    foreach name $names {
        lassign [lindex $sites [expr {round($index * $step)}]] position layer
        lappend placed [list $name $layer $position]
        incr index
    }
    return $placed
}

set pin_length  0.24
set clearance   [expr {round(0.5 * $dbu)}]
set pin_widths  [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]

# ============================================================================
# West face, candidate port
# ============================================================================

# Bit b of the eight patches lies together, so that C0 to C2 and the
# compaction network form bit slices beside the face. Counts and control sit
# in the middle, between the lower and upper halves of the patch bits.
set patch [bus_bits $block cand_patch]
set count [bus_bits $block cand_count]

set lower {}
set upper {}
for {set bit 0} {$bit < 128} {incr bit} {
    for {set i 0} {$i < 8} {incr i} {
        lappend [expr {$bit < 64 ? "lower" : "upper"}] [lindex $patch [expr {128 * $i + $bit}]]
    }
}
set middle {}
for {set bit 0} {$bit < 8} {incr bit} {
    for {set i 0} {$i < 8} {incr i} {
        lappend middle [lindex $count [expr {8 * $i + $bit}]]
    }
}
lappend middle cand_valid cand_ready cand_sow cand_eow \
    {*}[bus_bits $block cand_row] {*}[bus_bits $block cand_seg]
set west [concat $lower $middle $upper]

set west_sites [half_tracks $block $tech {M4 M6} \
    [expr {$spine_y0 + $clearance}] [expr {$spine_y1 - $clearance}] 0]
set placements [lmap entry [place_in_order $west $west_sites west] { linsert $entry 1 west }]

# ============================================================================
# East face, token port
# ============================================================================

# South-row tiles deliver tok_data[127:0] and north-row tiles the rest
set data [bus_bits $block tok_data]
set east [concat [lrange $data 0 127] \
    tok_valid tok_eow tok_active tok_credit \
    {*}[bus_bits $block tok_x] {*}[bus_bits $block tok_y] \
    [lrange $data 128 255]]

set east_sites [half_tracks $block $tech {M4 M6} \
    [expr {$spine_y0 + $clearance}] [expr {$spine_y1 - $clearance}] 0]
lappend placements {*}[lmap entry [place_in_order $east $east_sites east] { linsert $entry 1 east }]

# ============================================================================
# South edge, through the feed channel
# ============================================================================

# Scan inputs west, clocks and resets in the middle, AHB and scan outputs east
set south [concat [bus_bits $block scan_in] scan_en test_mode \
    rst_core_n clk_core clk_fab rst_fab_n \
    hsel hready hwrite {*}[bus_bits $block htrans] {*}[bus_bits $block hsize] \
    {*}[bus_bits $block hburst] {*}[bus_bits $block hprot] \
    {*}[bus_bits $block haddr] {*}[bus_bits $block hwdata] \
    hreadyout hresp {*}[bus_bits $block hrdata] \
    [bus_bits $block scan_out]]

set south_sites [half_tracks $block $tech {M5 M7} \
    [expr {$feed_x0 + $clearance}] [expr {$feed_x1 - $clearance}] 1]
lappend placements {*}[lmap entry [place_in_order $south $south_sites south] { linsert $entry 1 south }]

# ============================================================================
# Placement
# ============================================================================

set listed [lsort [lmap entry $placements { lindex $entry 0 }]]
set ports  [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {$listed ne $ports} {
    error "pin plan covers [llength $listed] of [llength $ports] ports"
}

set half [expr {$pin_length / 2}]
foreach entry $placements {
    lassign $entry name edge layer position
    set width [dict get $pin_widths $layer]
    set at [pse_um $position $dbu]
    switch $edge {
        west  { set location [list [expr {[pse_um $die_x0 $dbu] + $half}] $at]; set size [list $pin_length $width] }
        east  { set location [list [expr {[pse_um $die_x1 $dbu] - $half}] $at]; set size [list $pin_length $width] }
        south { set location [list $at [expr {[pse_um $die_y0 $dbu] + $half}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

utl::report "Pins: [llength $west] of [llength $west_sites] west sites,\
 [llength $east] of [llength $east_sites] east, [llength $south] of [llength $south_sites] south"
