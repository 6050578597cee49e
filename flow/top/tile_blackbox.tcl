# ============================================================================
# tile_blackbox.tcl  Black-box LEF of pse_tile before its views
# ============================================================================

# The top uses this abstract until the tile's own LEF is written. It has the
# outline of the tile's floorplan database, or TILE_SIZE before there is one,
# the ports on the north edge and the M6 straps of both supplies.
set pitch  $::env(STRAP_PITCH)
set output $::env(TILE_BLACKBOX)

if {[info exists ::env(TILE_ODB)] && [file exists $::env(TILE_ODB)]} {
    read_db $::env(TILE_ODB)
    set die    [[ord::get_db_block] getDieArea]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
} else {
    lassign $::env(TILE_SIZE) width height
}

set ports {
  clk_core 1  INPUT    rst_n 1      INPUT
  bc_valid 1  INPUT    bc_x 7       INPUT
  bc_y 6      INPUT    bc_data 128  INPUT
  cfg_we 1    INPUT    cfg_addr 7   INPUT
  cfg_wdata 32 INPUT   res_data 16  OUTPUT
  scan_en 1   INPUT    test_mode 1  INPUT
  scan_in 2   INPUT    scan_out 2   OUTPUT
}

# ----------------------------------------------------------------------------
# Pin sites
# ----------------------------------------------------------------------------

set names {}
foreach {name bits direction} $ports {
  if {$bits == 1} {
    lappend names [list $name $direction]
    continue
  }
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend names [list "$name\[$bit\]" $direction]
  }
}

# M5 tracks of the tile start 12 nm from its west edge
set track_pitch 0.048
set tracks [expr {int(($width - 0.024) / $track_pitch)}]
set step [expr {$tracks / [llength $names]}]
if {$step < 2} {
  error "tile_blackbox: [llength $names] pins do not fit $tracks M5 tracks"
}
set first [expr {($tracks - $step * ([llength $names] - 1)) / 2}]

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set file [open $output w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "MACRO pse_tile"
puts $file "  CLASS BLOCK ;"
puts $file "  FOREIGN pse_tile 0 0 ;"
puts $file "  ORIGIN 0 0 ;"
puts $file [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $file "  SYMMETRY X Y ;"

set index 0
foreach entry $names {
  lassign $entry name direction
  set x [expr {0.012 + ($first + $index * $step) * $track_pitch}]
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE SIGNAL ;"
  puts $file "    PORT"
  puts $file "      LAYER M5 ;"
  puts $file [format "        RECT %.3f %.3f %.3f %.3f ;" \
    [expr {$x - 0.012}] [expr {$height - 0.240}] [expr {$x + 0.012}] $height]
  puts $file "    END"
  puts $file "  END $name"
  incr index
}

# VDD straps at the centre line plus whole pitches, VSS at half pitches
set centre [expr {$height / 2.0}]
set half_width 0.144
foreach {net use offset} {VDD POWER 0.0 VSS GROUND 0.5} {
  puts $file "  PIN $net"
  puts $file "    DIRECTION INOUT ;"
  puts $file "    USE $use ;"
  puts $file "    PORT"
  puts $file "      LAYER M6 ;"
  set reach [expr {int(($centre - 1.0) / $pitch) + 1}]
  for {set k -$reach} {$k <= $reach} {incr k} {
    set y [expr {$centre + ($k + $offset) * $pitch}]
    if {$y - $half_width < 0.5 || $y + $half_width > $height - 0.5} {
      continue
    }
    puts $file [format "        RECT 0.000 %.3f %.3f %.3f ;" \
      [expr {$y - $half_width}] $width [expr {$y + $half_width}]]
  }
  puts $file "    END"
  puts $file "  END $net"
}

puts $file "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $file "    LAYER $layer ;"
  puts $file [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $file "    LAYER M5 ;"
puts $file [format "      RECT 0.000 0.000 %.3f %.3f ;" $width [expr {$height - 0.300}]]
puts $file "    LAYER M6 ;"
puts $file [format "      RECT 0.000 0.000 %.3f %.3f ;" $width [expr {$height - 0.300}]]
puts $file "  END"
puts $file "END pse_tile"
puts $file "END LIBRARY"
close $file
