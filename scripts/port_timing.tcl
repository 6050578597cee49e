# ============================================================================
# port_timing.tcl  Candidate-port paths of the synthesized top
# ============================================================================

# Usage, from the repository root: PSE_SDC_USE=flow sta -exit scripts/port_timing.tcl
# PORT_NETLIST names another netlist than the flow's synthesis result.
set netlist build/pse_top/results/base/1_2_yosys.v
if {[info exists ::env(PORT_NETLIST)]} {
    set netlist $::env(PORT_NETLIST)
}

# ============================================================================
# Libraries and design
# ============================================================================

# Slow corner of every flavour that synthesis or the repairs may use
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# The tiles stay black boxes without timing arcs
read_verilog $netlist
link_design pse_top
read_sdc constraints/pse_top_func.sdc

# ============================================================================
# Reports
# ============================================================================

report_checks -from [get_ports cand_*] -group_path_count 20 -endpoint_path_count 1 -format end -digits 1

# Worst path to each endpoint of the port, with its cells
foreach pattern {u_ready.cand_ready*/D u_cand_in.c0_pass_count*/D u_cand_in.c0_pass\[*/D} {
    set pins [get_pins $pattern]
    if {![llength $pins]} {
        error "no pin matches $pattern"
    }
    foreach pin $pins {
        set path_end [find_timing_paths -from [get_ports cand_*] -to $pin -path_delay max]
        if {$path_end eq ""} {
            error "no timed path from the port to [get_full_name $pin]"
        }
        set cells 0
        foreach point [[$path_end path] pins] {
            if {[$point is_driver] && ![$point is_top_level_port]} {
                incr cells
            }
        }
        puts [format "%-40s slack %7.1f ps  cells %2d" [get_full_name $pin] \
                  [expr {[$path_end slack] * 1e12}] $cells]
    }
}

report_checks -from [get_ports cand_*] -to [get_pins u_ready.cand_ready*/D] -digits 1
