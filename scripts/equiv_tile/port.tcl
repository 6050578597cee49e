# ============================================================================
# port.tcl  Miter of both whole tiles for SBY
# ============================================================================

# Run by port.sh through yosys -c. The tables are cut out of both
# tiles and become shared inputs, and the clock gates keep their latch model.
set common $::env(EQUIV_COMMON)
set model  $::env(EQUIV_GATE_MODEL)

proc elaborate {sources side} {
    global common model
    yosys design -reset
    yosys read_verilog $model
    set tables [lsearch -all -inline $sources */pse_tile_tables.sv]
    yosys read_verilog -sv -lib {*}$tables
    yosys read_slang --top pse_tile $common/pse_clock_gate.sv {*}[lsearch -all -inline -not $sources */pse_tile_tables.sv]
    yosys hierarchy -top pse_tile
    yosys proc
    yosys flatten
    yosys expose -evert t:pse_tile_tables
    yosys opt_clean
    yosys select -assert-none t:pse_tile_tables
    yosys rename pse_tile $side
    yosys design -stash $side
}

elaborate $::env(EQUIV_GOLD) gold
elaborate $::env(EQUIV_GATE) gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs gold gate miter
yosys delete gold gate
yosys hierarchy -top miter

# Constant x bits are the unreachable defaults of if-else chains and of
# 1.0's indexed table read. They are set to zero in both sides.
yosys setundef -zero
yosys write_rtlil $::env(EQUIV_WORK)/miter.il
