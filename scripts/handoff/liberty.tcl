# ============================================================================
# liberty.tcl  Supply pins and clock tree paths of a timing model
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Supply voltage that the kit's libraries map to VDD
proc kit_supply_voltage {files} {
    foreach path $files {
        set stream [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $stream
        }
        set voltage ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $line -> voltage]} break
            if {[regexp {^\s*cell\s*\(} $line]} break
        }
        close $stream
        if {$voltage ne ""} {
            return $voltage
        }
    }
    error "no voltage_map of VDD in [llength $files] kit libraries"
}

# The level's one power net and one ground net
proc block_supplies {} {
    set power {}
    set ground {}
    foreach net [[ord::get_db_block] getNets] {
        switch [$net getSigType] {
            POWER  { lappend power [$net getName] }
            GROUND { lappend ground [$net getName] }
        }
    }
    if {[llength $power] != 1 || [llength $ground] != 1} {
        error "one power and one ground net expected, found power {$power} and ground {$ground}"
    }
    return [list [lindex $power 0] [lindex $ground 0]]
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return [split [string trimright $text \n] \n]
}

proc write_text {path lines} {
    set stream [open $path w]
    puts $stream [join $lines \n]
    close $stream
}

# write_timing_model keeps supply ports of the database as plain inputs and
# leaves the others out. The model gets them as pg_pin groups instead, with
# the voltage map of the corner and the related supplies of every signal pin.
proc add_supply_pins {path cell power ground voltage} {
    set out {}
    set mapped 0
    set inside 0
    set skip 0
    foreach line [read_text $path] {
        if {$skip} {
            incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line -> indent name] && $inside} {
            if {$name in [list $power $ground]} {
                set skip 1
                continue
            }
            lappend out $line "$indent  related_power_pin : $power;" "$indent  related_ground_pin : $ground;"
            continue
        }
        lappend out $line
        if {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
            lappend out "" "${indent}voltage_map ($power, $voltage);" "${indent}voltage_map ($ground, 0.0);"
            incr mapped
        } elseif {[regexp {^(\s*)cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> indent name] && $name eq $cell} {
            set inside 1
            foreach {pin type} [list $power primary_power $ground primary_ground] {
                lappend out "$indent  pg_pin($pin) \{" "$indent    pg_type : $type;" \
                    "$indent    voltage_name : \"$pin\";" "$indent  \}"
            }
        }
    }
    if {!$mapped || !$inside} {
        error "$path: no nom_voltage or no cell $cell to add the supplies to"
    }
    write_text $path $out
}

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# The clock tree paths that write_timing_model gives a clock pin are not the
# mean arrival at the registers (302.9 to 833.5 ps for the top's clk_core at
# SS, against 716.0), and OpenSTA takes them as the block's latency when the
# clock is ideal. Both groups take the mean arrival instead, the insertion
# delay that the integration notes define. figures: {clock {rise ps fall ps}}
proc set_clock_tree_paths {path figures} {
    set out {}
    set pin ""
    set tree 0
    set edge ""
    set written {}
    foreach line [read_text $path] {
        if {[regexp {time_unit\s*:\s*"(\S+)"} $line -> unit] && $unit ne "1ps"} {
            error "$path: time unit $unit, expected 1ps"
        }
        regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
            set tree 0
        } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set tree 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line]} {
            set tree [dict exists $figures $pin]
        } elseif {$tree && [regexp {^(\s*)values\s*\(} $line -> indent]} {
            set line [format {%svalues("%.5f");} $indent [dict get $figures $pin $edge]]
            dict incr written $pin
        }
        lappend out $line
    }
    dict for {clock edges} $figures {
        if {![dict exists $written $clock] || [dict get $written $clock] != 4} {
            error "$path: clock $clock has no min and max clock tree path with rise and fall"
        }
    }
    write_text $path $out
}
