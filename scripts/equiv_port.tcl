# ============================================================================
# equiv_port.tcl  Equivalence of one module with its reference
# ============================================================================

# Run by equiv_port.sh through yosys -c. Registers are matched by name, and
# the clock gate is read as a black box on both sides.
set module $::env(EQUIV_MODULE)
set common $::env(EQUIV_COMMON)

proc elaborate {sources side} {
    global module common boxes
    yosys design -reset
    yosys read_verilog -sv -lib $common/pse_clock_gate.sv
    yosys read_slang --top $module {*}$sources $common/pse_sync.sv
    yosys hierarchy -top $module
    yosys proc
    yosys flatten
    yosys opt_clean

    # The pair's own nets between its two modules change form between
    # revisions, so they are no matching points
    if {$module eq "pse_port_pair"} {
        yosys rename -hide w:port_at_least w:first_at_least w:second_at_least
    }
    yosys rename $module $side
    set boxes [yosys tee -q -s result.string select -list-mod =A:blackbox]
    yosys design -stash $side
}

# ============================================================================
# Both sides
# ============================================================================

elaborate $::env(EQUIV_GOLD) gold
elaborate $::env(EQUIV_GATE) gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
foreach box $boxes {
    yosys design -copy-from gate =$box
}

# ============================================================================
# Proof
# ============================================================================

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv

# The clock gate has no SAT model. Its inputs are matched like any other
# net and its output reaches only clock pins, which the proof ignores, so
# the merged gate is removed.
yosys delete t:pse_clock_gate
yosys select -assert-min 1 t:\$equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
