# ============================================================================
# config.mk  ORFS configuration of pse_tile
# ============================================================================

export PSE_ROOT := $(realpath $(dir $(DESIGN_CONFIG))../..)
include $(PSE_ROOT)/flow/common/config.mk

export DESIGN_NAME     = pse_tile
export DESIGN_NICKNAME = pse_tile

# ============================================================================
# Sources and constraints
# ============================================================================

# The design file's list, in its order
export VERILOG_FILES = $(shell cd $(PSE_ROOT) && python3 -c 'import glob, json; \
	print(" ".join("$(PSE_ROOT)/" + name for pattern in json.load(open("designs/pse_tile.json"))["files"] \
	for name in sorted(glob.glob(pattern))))')

export SDC_FILE    = $(PSE_ROOT)/constraints/pse_tile_func.sdc
export PSE_SDC     = $(SDC_FILE)
export PSE_SDC_USE = flow

# ============================================================================
# Synthesis
# ============================================================================

# Flat, so that constants and the flip-flops' QN inverters are absorbed
# across module edges. Kept modules gave 32,141 cells against 20,153, most
# of the difference in the carry-save compressors, whose rows have
# constant-zero bits that a kept module cannot see.
export SYNTH_HIERARCHICAL = 0

# ============================================================================
# Floorplan
# ============================================================================

export TILE_UTILIZATION   = 62
export PRE_FLOORPLAN_TCL  = $(PSE_ROOT)/flow/tile/floorplan.tcl
export FOOTPRINT_TCL      = $(PSE_ROOT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PSE_ROOT)/flow/common/scan_replace.tcl
export PDN_TCL            = $(PSE_ROOT)/flow/tile/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer puts the minimum feasible density at 0.66
export PLACE_DENSITY = 0.70

# Chains by clock: port, first chain index, number of chains
export SCAN_CHAINS           = clk_core 0 2
export POST_GLOBAL_PLACE_TCL = $(PSE_ROOT)/flow/common/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# LVT buffers of 12x on M5 and above keep the insertion delay near 300 ps
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# Leaf clusters of at most 20 um across. The first tile tree had leaf
# wires of 85 um to scattered free-clock registers, whose clock slew was
# 95 ps at the typical corner against 60.
export CTS_CLUSTER_DIAMETER   = 20
export CTS_CLUSTER_SIZE       = 20
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PSE_ROOT)/flow/tile/cts_pre.tcl
export POST_CTS_TCL           = $(PSE_ROOT)/flow/tile/cts_post.tcl

# ============================================================================
# Repair
# ============================================================================

# Sign-off timed the first routed tile 7 ps worse than the flow's last
# repair, on the positional lookup from T0
export SETUP_SLACK_MARGIN = 20

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PSE_ROOT)/flow/common/sdc_again.tcl
export PRE_FINAL_REPORT_TCL = $(PSE_ROOT)/flow/common/sdc_again.tcl
