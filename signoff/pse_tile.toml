# ============================================================================
# pse_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/pse_tile.limits.toml"
design  = "designs/pse_tile.json"

[files]
synth = "build/pse_tile/results/base/1_2_yosys.v"
odb   = "build/pse_tile/results/base/6_final.odb"
gds   = "build/pse_tile/results/base/6_final.gds"

# Port budgets, a share of the cycle between the top's registers and the tile
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "bc_*"
input_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "res_data*"
output_pct = [0.0, 60.0]
load_ff = 5

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]
load_ff = 5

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

# Structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset bypass or test mux, and keeps the port so that every tile has the top's test interface"

# Tile on its own ports
[[extra_bench]]
top      = "pse_tile_tb"
files    = ["model/pse_model.sv", "tb/pse_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Outline of release 1.1, the plan's section 6.3
[[goal]]
figure = "die_area_um2"
max = 5461
