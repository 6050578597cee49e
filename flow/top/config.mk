# ============================================================================
# config.mk  ORFS configuration of pse_top
# ============================================================================

export PSE_ROOT := $(realpath $(dir $(DESIGN_CONFIG))../..)
include $(PSE_ROOT)/flow/common/config.mk

export DESIGN_NAME     = pse_top

# SLVT is open to synthesis and to the repairs after it (see top.mk)
export ASAP7_USE_VT = LVT RVT SLVT
export DESIGN_NICKNAME = pse_top

# ============================================================================
# Sources and constraints
# ============================================================================

# The design file's list, in its order
export VERILOG_FILES = $(shell cd $(PSE_ROOT) && python3 -c 'import glob, json; \
	print(" ".join("$(PSE_ROOT)/" + name for pattern in json.load(open("design.json"))["files"] \
	for name in sorted(glob.glob(pattern))))')

export SDC_FILE    = $(PSE_ROOT)/constraints/pse_top_func.sdc
export PSE_SDC     = $(SDC_FILE)

export SYNTH_CANONICALIZE_TCL = $(PSE_ROOT)/flow/top/synth_tile.tcl
export PSE_SDC_USE = flow

# ============================================================================
# Hardened tile
# ============================================================================

# The tile's own views once they are written, else a black box of the
# plan's size with no timing arcs
TILE_VIEWS = $(PSE_ROOT)/build/pse_tile/views
ifneq ($(wildcard $(TILE_VIEWS)/pse_tile.lef),)
export TILE_LEF = $(TILE_VIEWS)/pse_tile.lef
else
export TILE_LEF = $(PSE_ROOT)/build/pse_top/blackbox/pse_tile.lef
endif
export ADDITIONAL_LEFS += $(TILE_LEF)
export ADDITIONAL_GDS   = $(PSE_ROOT)/build/pse_tile/results/base/6_final.gds

ifneq ($(wildcard $(TILE_VIEWS)/pse_tile_slow.lib),)
# Synthesis keeps the tile a black box from its RTL; the later stages time
# it with its Liberty views
export SLOW_LIB_FILES  += $(TILE_VIEWS)/pse_tile_slow.lib
export FAST_LIB_FILES  += $(TILE_VIEWS)/pse_tile_fast.lib
endif

# The tile RTL is read for its ports only, with or without its views
export SYNTH_BLACKBOXES = pse_tile

# ============================================================================
# Floorplan
# ============================================================================

# Sizes in um: the spine's least height from the candidate pins, the
# channels, the die margin and the west end of the spine that holds the
# candidate port, selector, compaction network and drain
export SPINE_MIN_HEIGHT = 62
export PLAIN_CHANNEL    = 4
export FEED_CHANNEL     = 16
# The feed channel stands between columns 4 and 5 (of 0 to 7). Between
# columns 3 and 4, in release 1.1's outline it fell on the C2 fence's east
# edge (x = 170 to 182 um against 181.35 um), where the compaction network's
# output crosses into the drain, and the clean build of commit 0ea24d3
# overflowed global routing there (451 gcells after 10 iterations, all at
# x = 160 to 190 um across the spine). In release 1.0 it stood inside the
# drain fence, 19 um east of that edge.
export FEED_COLUMN      = 5
export DIE_MARGIN       = 1.35
export WEST_SLICE_WIDTH = 60

export PRE_FLOORPLAN_TCL    = $(PSE_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PSE_ROOT)/flow/common/scan_replace.tcl
export IO_CONSTRAINTS       = $(PSE_ROOT)/flow/top/pins.tcl
export MACRO_PLACEMENT_TCL  = $(PSE_ROOT)/flow/top/tiles.tcl
export POST_MACRO_PLACE_TCL = $(PSE_ROOT)/flow/top/regions.tcl
export PDN_TCL              = $(PSE_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL         = $(PSE_ROOT)/flow/top/power_sources.tcl

# Pitch in um of the SoC's supply bumps over the block, VDD and VSS
# alternating, until chip integration gives the real pattern
export BUMP_PITCH = 54

# Rows in the spine and the feed channel stop 2 um short of every tile,
# which keeps the tiles' pins clear
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.50

# With one fence a stage at the west end, global placement diverged
# (GPL-0307) at the default step of 1.05
export MAX_PLACE_STEP_COEF    = 1.03

export SCAN_CHAINS           = clk_core 0 3 clk_fab 3 1
export SCAN_END_EXCLUDE      = *first_stage*
export POST_GLOBAL_PLACE_TCL = $(PSE_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(PSE_ROOT)/flow/top/fence_fill.tcl
export POST_DETAIL_PLACE_TCL = $(PSE_ROOT)/flow/top/place_repair.tcl

# Port buffers of the south pins land below the tile rows and move along the
# die edge to the feed channel, up to a half die width away. Repeaters over
# a tile move into the spine, up to a tile height away (um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {220 180}

# The placement improver moves cells across fence edges
export ENABLE_DPO = 0

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# Leaf clusters of at most 20 um across. The first tile tree had leaf
# wires of 85 um to scattered free-clock registers, whose clock slew was
# 95 ps at the typical corner against 60.
export CTS_CLUSTER_DIAMETER   = 20
export CTS_CLUSTER_SIZE       = 20
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PSE_ROOT)/flow/top/cts_pre.tcl
export POST_CTS_TCL           = $(PSE_ROOT)/flow/common/cts_post.tcl

# Registers that the tree left on a branch net get a leaf buffer, so that
# the branch net keeps the clock layers (flow/top/clock_leaves.tcl)
export PSE_CLOCK_LEAVES_TCL   = $(PSE_ROOT)/flow/top/clock_leaves.tcl

# Port registers that the tree clocks ahead of the mean arrival get
# delay buffers on their clock pins, to within this many ps
export PSE_PORT_ALIGN_TCL     = $(PSE_ROOT)/flow/top/port_align.tcl
export PORT_ALIGN_PS          = 20
# Useful skew at the candidate port is off: top run 6's bound of 40 ps,
# judged on placement parasitics, ended at 68 ps after routing, over the
# port-skew limit of 47 ps, and cost hold at cand_ready. At 20 ps (run 7,
# variant b) it moved cand_ready by one buffer and 16 ps.
export PORT_LATE_PS           = 0
export PORT_HOLD_CELL         = HB4xp67_ASAP7_75t_R

# Port budgets count from a register near the mean arrival, whose clock
# path shares no credit with the port registers' paths. With the tree at
# about 700 ps, the 5% derates then cost every port path about 70 ps, and
# the first hold repair stopped at its default buffer limit (RSZ-0060, 4,724
# buffers, 1,873 endpoints at first, most of them candidate inputs).
export PSE_CTS_REPAIR_ARGS    = -max_buffer_percent 50

# ============================================================================
# Repair
# ============================================================================

# Sign-off times the routed tile about 7 ps worse than the flow's repair
export SETUP_SLACK_MARGIN = 20

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PSE_ROOT)/flow/common/sdc_again.tcl
export PRE_FINAL_REPORT_TCL = $(PSE_ROOT)/flow/top/final_pre.tcl
