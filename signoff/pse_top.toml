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

# Port budgets beyond the specification's own: shift mode, scan and the
# fabric reset, and the driver and load of every port
[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "tok_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "rst_fab_n"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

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
