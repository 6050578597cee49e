# ============================================================================
# final_pre.tcl  Top SDC and resistance of the upper layers
# ============================================================================

source [file join [file dirname [info script]] .. common sdc_again.tcl]

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
