# ============================================================================
# dot_netlist.tcl  Adder netlist of pse_tile_dot
# ============================================================================

set here    [file dirname [file normalize [info script]]]
set sources $::env(EQUIV_DOT_SOURCES)
set work    $::env(EQUIV_DOT_WORK)

# ============================================================================
# Elaboration
# ============================================================================

yosys read_slang --top pse_tile_dot $sources/pse_tile_dot.sv $sources/pse_tile_compress.sv
yosys hierarchy -check -top pse_tile_dot
yosys proc
yosys flatten
yosys opt_clean
yosys write_json $work/registers.json

# ============================================================================
# Stages joined
# ============================================================================

# The list of registers is checked by dot_algebra.py from registers.json
yosys techmap -map $here/wire_map.v t:\$dff
yosys opt_clean
yosys select -assert-none t:\$dff t:\$dffe t:\$sdff t:\$adff t:\$dlatch
yosys design -save elaborated

# ============================================================================
# Adder extraction
# ============================================================================

# The final $add is left whole and modelled modulo 2^17. Full adders are
# taken first, because half adders found first break up the 3:2 counters.
# Constant propagation leaves half adders, some of them with inverted
# inputs, which dot_algebra.py writes as functions of their input pair.
yosys simplemap
yosys opt
yosys extract_fa -fa
yosys extract_fa -ha
yosys opt
yosys opt_clean
yosys write_json $work/adders.json
yosys design -save adders

# ============================================================================
# Extraction check
# ============================================================================

yosys design -reset
yosys design -copy-from elaborated -as elaborated pse_tile_dot
yosys design -copy-from adders -as adders pse_tile_dot
yosys miter -equiv -flatten -make_outputs elaborated adders miter
yosys hierarchy -top miter
yosys delete -output miter/o:gold_* miter/o:gate_*
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys write_aiger $work/extraction_miter.aig
