# ============================================================================
# model.tcl  Stage-cut models of both tiles for ABC
# ============================================================================

# Run by equiv_tile.sh through yosys -c. Writes one gold and one gate AIGER
# per proof group into EQUIV_WORK.
set here   [file dirname [file normalize [info script]]]
set common $::env(EQUIV_COMMON)
set work   $::env(EQUIV_WORK)

# ============================================================================
# Elaboration
# ============================================================================

proc elaborate {sources side renames} {
    global common
    yosys design -reset
    yosys read_verilog -sv -lib $common/pse_clock_gate.sv
    yosys read_slang --top pse_tile {*}$sources
    yosys hierarchy -top pse_tile
    yosys proc
    yosys flatten
    yosys opt_clean

    # Registers are named after their Q nets, as in dot_3[16:0]_reg
    yosys rename -wire -suffix _reg t:\$dff
    yosys cd pse_tile
    foreach {from to} $renames {
        yosys rename $from $to
    }
    yosys cd ..

    set stage [yosys tee -q -s result.string select -list w:datapath_clk %a %co1 t:\$dff %i]
    yosys design -stash $side
    return [lmap name [split [string trim $stage] "\n"] {regsub {^pse_tile/} $name {}}]
}

proc cut {side matched} {
    global here work
    yosys design -load $side
    yosys cd pse_tile

    # Every stage register without a counterpart in the other tile is taken
    # out, which joins the stages around it into one function
    set through {}
    foreach name $::stage($side) {
        if {$name ni $matched} {
            yosys rename $name through_[llength $through]
            lappend through $name
        }
    }
    set handle [open $work/$side.through.txt w]
    puts $handle [join $through "\n"]
    close $handle
    yosys cd ..
    if {[llength $through] > 0} {
        yosys techmap -map $here/stage_map.v c:through_*
    }
    yosys opt_clean

    # Every other register and every clock gate becomes inputs and outputs
    yosys read_verilog -lib $here/cut_point.v
    yosys techmap -map $here/cut_map.v t:\$dff
    yosys expose -evert t:cut_point t:pse_clock_gate
    yosys opt_clean
    yosys select -assert-none t:\$dff t:cut_point t:pse_clock_gate

    yosys rename pse_tile $side
    yosys design -stash $side
}

set stage(gold) [elaborate $::env(EQUIV_GOLD) gold {}]
set stage(gate) [elaborate $::env(EQUIV_GATE) gate {
    channel_dot[0].dot_unit.dot_reg         dot_3[16:0]_reg
    channel_dot[1].dot_unit.dot_reg         dot_3[33:17]_reg
    channel_scale[0].scale_unit.product_reg scaled_5[32:0]_reg
    channel_scale[1].scale_unit.product_reg scaled_5[65:33]_reg
}]

set matched [lmap name $stage(gold) {expr {$name in $stage(gate) ? $name : [continue]}}]
set handle [open $work/matched.txt w]
puts $handle [join [lsort $matched] "\n"]
close $handle

cut gold $matched
cut gate $matched

# ============================================================================
# Common inputs
# ============================================================================

# The miter fails unless both sides have the same cut points, and it gives
# them one set of inputs. Each side is then taken back out of it.
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs gold gate miter
yosys delete gold gate
yosys hierarchy -top miter
yosys delete -output miter/o:trigger

# Constant x bits are the unreachable defaults of if-else chains and of
# 1.0's indexed table read. They are set to zero in both sides.
yosys setundef -zero
yosys design -save miter

# ============================================================================
# Proof groups
# ============================================================================

set groups {
    dot      dot_3*
    scale    scaled_5*
    position offset_*
}

foreach side {gold gate} {
    set other [expr {$side eq "gold" ? "gate" : "gold"}]
    foreach {group pattern} [concat $groups {rest {}}] {
        yosys design -load miter
        yosys delete -output o:${other}_*
        if {$group eq "rest"} {
            foreach {name grouped} $groups {
                yosys delete -output o:${side}_$grouped
            }
        } else {
            yosys delete -output o:${side}_* o:${side}_$pattern %d
        }
        yosys select -assert-min 1 o:*

        yosys opt_clean
        yosys techmap
        yosys opt -fast
        yosys aigmap
        yosys opt_clean
        yosys write_aiger -ascii -map $work/${group}_$side.map $work/${group}_$side.aag
    }
}
