# ============================================================================
# synth_tile.tcl  Parameter clean-up on the black-boxed tiles
# ============================================================================

# The front end leaves the tile RTL's parameters on each black-boxed
# instance, and the back end's netlist reader rejects them. The tile takes
# no override, so they are dropped.
set dump [tee -q -s result.string dump t:pse_tile]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    lappend names $name
}
foreach name [lsort -unique $names] {
    setparam -unset $name t:pse_tile
}
