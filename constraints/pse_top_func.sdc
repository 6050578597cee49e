# ============================================================================
# pse_top_func.sdc  Functional-mode constraints of the selector top
# ============================================================================

# Times in ps, capacitances in fF, as the ASAP7 libraries give them.
# PSE_SDC_USE is "flow" in the implementation flow and unset for sign-off.
set sdc_use [expr {[info exists ::env(PSE_SDC_USE)] ? $::env(PSE_SDC_USE) : "signoff"}]

# ============================================================================
# Clocks
# ============================================================================

set core_period   943.0
set fabric_period 2500.0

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

# The flow leaves both inputs free, so that the shift paths get hold repair.
if {$sdc_use ne "flow"} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode off
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric_outside [at_mean_arrival clk_fab]

# Port budgets count from the mean clock arrival of the clock's registers.
# Sign-off gives clk_core's ports that arrival as a number, one corner a
# session: the device across the port is clocked at the mean and is not
# subject to this block's tree. The reference-register form, which the
# flow keeps because its sessions hold two corners, carries the late derate
# on the reference register's own 700 ps clock path (about 37 ps), and the
# early one on the capturing register's path, into every port path; with
# it, cand_count to cand_ready read -117 ps after top run 7's tree. The
# fabric ports keep the reference form, whose bound from rst_fab_n below
# counts from the clk_fab edge.
if {$sdc_use eq "flow"} {
    set core_outside [at_mean_arrival clk_core]
    set core_mean    0.0
} else {
    set core_outside [list -clock clk_core]
    set core_mean    [mean_clock_arrival clk_core]
}

# Input budgets of clk_core ports, as the delay after the mean arrival
proc core_input_delay {max ports} {
    global core_outside core_mean
    set_input_delay {*}$core_outside -max [expr {$core_mean + $max}] $ports
    set_input_delay {*}$core_outside -min $core_mean $ports
}

# Output budgets of clk_core ports, as the time before the next mean arrival.
# The reference form credits the launch clock's shared path with its
# reconvergence pessimism, so on top run 8 it read every clk_core output
# 48.6 ps better than sign-off does. The timing ECO repairs against sign-off's
# figure by tightening the budget by PSE_FLOW_OUTPUT_MARGIN ps in the flow.
set core_output_margin 0.0
if {$sdc_use eq "flow" && [info exists ::env(PSE_FLOW_OUTPUT_MARGIN)]} {
    set core_output_margin $::env(PSE_FLOW_OUTPUT_MARGIN)
}

proc core_output_delay {max ports} {
    global core_outside core_mean core_output_margin
    set_output_delay {*}$core_outside -max [expr {$max - $core_mean + $core_output_margin}] $ports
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

# scan_en and test_mode take no input delay. Both modes hold them by case
# analysis, and they change only between shift and capture, so the flow
# builds their trees for slew alone. Timed at the core period, scan_en's
# tree across the die would fail every SE pin.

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

# ----------------------------------------------------------------------------
# Shift paths in functional mode
# ----------------------------------------------------------------------------

# A scan flip-flop's SI and a tile's scan_in feed only the scan multiplexer,
# which selects D while scan_en is 0, so no shift path is a functional path.
# The Liberty views still give SI an unconditional setup and hold check, and
# the tile's view gives scan_in one without its scan enable.
# scripts/scan_paths/prove.tcl shows it from the cells' next-state functions
# and the tile's netlist. Shift mode times these paths at its own period.
# SI pins exist from scan replacement on; before it the list is empty.
# Where the tiles are linked as netlists (flat timing of the top), their
# scan_in pins are hierarchical and end no path, so the exception goes to
# the SI pins inside them, as the tile's own constraints set it.
set shift_pins [get_pins -quiet -hierarchical */SI]
if {![llength [get_pins -quiet {u_tile[0]/*/SI}]]} {
    lappend shift_pins {*}[get_pins {u_tile[*]/scan_in[*]}]
}
if {$sdc_use eq "flow"} {
    # The flow leaves scan_en free and repairs the shift paths for hold only
    set_false_path -setup -to $shift_pins
} else {
    # Functional mode: scan_en is held at 0, so SI and scan_in are never captured
    set_false_path -to $shift_pins
}

# ----------------------------------------------------------------------------
# Scan outputs in functional mode
# ----------------------------------------------------------------------------

# Each scan_out port carries the last flip-flop of a chain, or a tile's
# scan_out, through buffers only; the tester reads it in shift mode, at the
# shift clock's period, and in functional mode it carries nothing that the
# interface specification defines. Its setup paths are false here; shift
# mode times them, and the ports keep their hold check. Tile 0's chain runs
# about 350 um from the tile's spine edge to the feed channel and read
# -477 ps at the core period in top run 7's placement. The fourth fact of
# scripts/scan_paths/prove.tcl shows that the ports carry nothing else.
set_false_path -setup -to [get_ports {scan_out[*]}]

# ============================================================================
# Crossings between clk_fab and clk_core
# ============================================================================

# Each crossing is bounded from its launching register, whatever the
# clock tree. A payload is loaded one cycle of its own clock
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
set fabric_bound $fabric_period
set core_bound   $core_period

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
