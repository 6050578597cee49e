# ============================================================================
# pse_top.toml  Sign-off configuration of the selector top
# ============================================================================

include = "signoff/pse_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/pse_top/results/base/1_2_yosys.v"
odb   = "build/pse_top/results/base/6_final.odb"
gds   = "build/pse_top/results/base/6_final.gds"

# Hardened tile
[[macro]]
name = "pse_tile"
lef  = "build/pse_tile/views/pse_tile.lef"
gds  = "build/pse_tile/results/base/6_final.gds"
lib  = { slow = "build/pse_tile/views/pse_tile_slow.lib", fast = "build/pse_tile/views/pse_tile_fast.lib", typical = "build/pse_tile/views/pse_tile_typ.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pse_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pse_top_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"
