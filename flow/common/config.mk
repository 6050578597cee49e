# ============================================================================
# config.mk  ORFS settings shared by the tile and the top
# ============================================================================

export PLATFORM = asap7

# ============================================================================
# Libraries and corners
# ============================================================================

# The first flavour gives the flip-flops and clock buffers. RVT stays in the
# list because the clock gate wrapper instantiates ICGx1_ASAP7_75t_R. SLVT
# is left out: ABC put a third of the tile's cells on it, although the
# tile met the clock by 200 ps without it.
export ASAP7_USE_VT = LVT RVT

# Synthesis maps at the slow corner, and the flow repairs at both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang

# An empty adder map leaves the adders to ABC. The FAx1 and HAxp5 cells of
# the stock map are too slow for the multiply columns at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ============================================================================
# Repair
# ============================================================================

# Hold inside a hardened block reads a few ps worse in flat timing
export HOLD_SLACK_MARGIN = 10

# ============================================================================
# Power grid
# ============================================================================

# Pitch in um of the tile's M6 straps and of the top's M8 straps above them
export STRAP_PITCH = 10.8
