# ============================================================================
# pse_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/pse_tile.limits.toml"
design  = "designs/pse_tile.json"

[files]
synth = "build/pse_tile/results/base/1_2_yosys.v"
odb   = "build/pse_tile/results/base/6_final.odb"
gds   = "build/pse_tile/results/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pse_tile_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"
