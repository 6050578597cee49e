# ============================================================================
# pse_tile_shift.sdc  Scan-shift-mode constraints of the tile
# ============================================================================

# Times in ps, capacitances in fF, as the ASAP7 libraries give them.
# PSE_SDC_USE is "view" for the abstract views and unset for sign-off.
set sdc_use [expr {[info exists ::env(PSE_SDC_USE)] ? $::env(PSE_SDC_USE) : "signoff"}]

# ============================================================================
# Clock
# ============================================================================

set clk_period 10000.0

create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode on
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================

# Abstract views are written without a driving cell, because the timing
# model would add its delay to every arc.
if {$sdc_use ne "view"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ============================================================================
# Port budgets on clk_core
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Broadcast from the top's C3 register
# ----------------------------------------------------------------------------

# C3 and the spine trunk take 60% of the cycle, the tile's T0 register the rest
set broadcast_inputs [get_ports {bc_valid bc_data[*] bc_x[*] bc_y[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] $broadcast_inputs
set_input_delay {*}$outside -min 0.0 $broadcast_inputs

# ----------------------------------------------------------------------------
# Configuration and reset from the top's registers
# ----------------------------------------------------------------------------

# Half the cycle each, since cfg_wdata fans out to every table word here
set configuration_inputs [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] $configuration_inputs
set_input_delay {*}$outside -min 0.0 $configuration_inputs

set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Result to the top's token register R
# ----------------------------------------------------------------------------

# The spine's result bus to R takes 60% of the cycle
set_output_delay {*}$outside -max [expr {0.60 * $clk_period}] [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*]}]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The tile's share is the larger one, because scan_en reaches every flip-flop
# and clock gate here, while the top only passes it through
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls

set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
