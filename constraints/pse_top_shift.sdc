# ============================================================================
# pse_top_shift.sdc  Scan-shift constraints of the selector top
# ============================================================================

# Times in ps, capacitances in fF, as the ASAP7 libraries give them. Both
# clocks shift at 100 MHz. The port budgets and crossing bounds are those
# of the functional mode.

# ============================================================================
# Clocks
# ============================================================================

set core_period   10000.0
set fabric_period 10000.0

create_clock -name clk_core -period $core_period   [get_ports clk_core]
create_clock -name clk_fab  -period $fabric_period [get_ports clk_fab]

set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -setup 75.0 [get_clocks clk_fab]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_core clk_fab}]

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
# Shift mode holds test mode on, which keeps the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric_outside [at_mean_arrival clk_fab]

# clk_core's port budgets count from the mean arrival given as a number, as
# in functional mode. In the reference form, the early derate on the
# reference register's 400 ps clock path at FF came off the hold budget of
# every input: cand_count to cand_ready missed hold by 0.07 ps on top run 9.
set core_outside [list -clock clk_core]
set core_mean    [mean_clock_arrival clk_core]

proc core_input_delay {max ports} {
    global core_outside core_mean
    set_input_delay {*}$core_outside -max [expr {$core_mean + $max}] $ports
    set_input_delay {*}$core_outside -min $core_mean $ports
}

proc core_output_delay {max ports} {
    global core_outside core_mean
    set_output_delay {*}$core_outside -max [expr {$max - $core_mean}] $ports
    set_output_delay {*}$core_outside -min [expr {-$core_mean}] $ports
}

# ============================================================================
# Candidate port on clk_core
# ============================================================================

# The binner abuts the block, and cand_ready carries the same budget
set candidate_inputs [get_ports {cand_valid cand_patch[*] cand_count[*] cand_row[*] cand_seg[*] cand_sow cand_eow}]
core_input_delay  425.0 $candidate_inputs
core_output_delay 425.0 [get_ports cand_ready]

# ============================================================================
# Token port on clk_core
# ============================================================================

# The token buffer sits across the NPU, and tok_credit carries the same budget
set token_outputs [get_ports {tok_valid tok_data[*] tok_x[*] tok_y[*] tok_eow tok_active}]
core_output_delay 470.0 $token_outputs
core_input_delay  470.0 [get_ports tok_credit]

# ============================================================================
# AHB-Lite port and fabric reset on clk_fab
# ============================================================================

set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay  {*}$fabric_outside -max 1250.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250.0 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_outside -min 0.0    [get_ports {hrdata[*] hreadyout hresp}]

# rst_fab_n comes from the fabric's reset controller beside the AHB master
set fabric_reset_budget 1250.0
set_input_delay {*}$fabric_outside -max $fabric_reset_budget [get_ports rst_fab_n]
set_input_delay {*}$fabric_outside -min 0.0    [get_ports rst_fab_n]

# ============================================================================
# Test ports
# ============================================================================

# Chain 3 holds the fabric domain, every other chain runs on clk_core
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain != 3} {
        lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
        lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
    }
}

core_input_delay  [expr {0.50 * $core_period}] $core_scan_inputs
core_output_delay [expr {0.50 * $core_period}] $core_scan_outputs

set_input_delay  {*}$fabric_outside -max [expr {0.50 * $fabric_period}] [get_ports {scan_in[3]}]
set_input_delay  {*}$fabric_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric_outside -max [expr {0.50 * $fabric_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[3]}]

# ============================================================================
# Crossings between clk_fab and clk_core
# ============================================================================

# Each crossing keeps its functional bound from its launching register,
# whatever the clock tree. A payload is loaded one cycle of its own clock
# before the request or acknowledge rises, so a bound of that period keeps
# it settled before the handshake that qualifies it can start. The request
# and acknowledge share the bound of their direction, which only sets their
# latency. Hold between the asynchronous clocks has no meaning.
#
# The exceptions name the clocks, not the registers, because scan
# replacement rebuilds every flip-flop after the SDC has been read. The only
# register paths between the two clocks are the request and acknowledge
# into their synchronizers and the held payloads behind them, which the
# crossings check of sign-off holds to that structure.
set fabric_bound 2500.0
set core_bound   943.0

# Request and the held address, size, direction and data, fabric to core
set_max_delay $fabric_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Asynchronous clocks, no hold relation from fabric to core
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Acknowledge and the held read data and error flag, core to fabric
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Asynchronous clocks, no hold relation from core to fabric
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous and enters only its synchronizers in both
# domains. rst_fab_n is timed on clk_fab above and crosses into the core
# domain through a synchronizer of its own. Its bound counts from the
# clk_fab edge, so it adds the outside budget to the core period.

# Asynchronous core reset into both of its synchronizers
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input, no hold relation on the core reset
set_false_path -hold -from [get_ports rst_core_n]

# Fabric reset into its core-domain synchronizer
set_max_delay [expr {$fabric_reset_budget + $core_bound}] -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_clocks clk_core]
# Asynchronous clocks, no hold relation on the fabric reset copy
set_false_path -hold -from [get_ports rst_fab_n] -to [get_clocks clk_core]
