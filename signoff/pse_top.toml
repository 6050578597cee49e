# ============================================================================
# pse_top.toml  Sign-off configuration of the selector top
# ============================================================================

include = ["signoff/pse_top.limits.toml", "signoff/pse_top.power.toml"]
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

# AHB-Lite inputs that the slave does not use
[[allow]]
what   = "unread_input"
names  = ["hburst[*]", "hprot[*]", "htrans[0]"]
reason = "the slave accepts single aligned word transfers and ignores the burst type and protection control, as the interface document states; htrans[1] alone tells a transfer (NONSEQ or SEQ) from none (IDLE or BUSY), so SEQ is taken as NONSEQ and BUSY as IDLE"

# Crossings between clk_fab and clk_core, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_cfg_core.acknowledge"]
reason = "four-phase request from the fabric side and acknowledge from the core side, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_addr", "u_ahb_slave.held_size", "u_ahb_slave.held_wdata", "u_ahb_slave.held_write"]
reason = "the transfer's address, size, data and direction are held from a fabric cycle before the request rises until the acknowledge returns, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.response_data", "u_cfg_core.response_error"]
reason = "the read data and error flag are held from a core cycle before the acknowledge rises until the request falls, and the fabric side takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_fab_sync.first_stage"]
modes  = ["func"]
reason = "the asynchronous core reset is asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_reset.u_fab_core_sync.first_stage"]
modes  = ["func"]
reason = "the fabric reset reaches the core domain only through its own synchronizer"

# Outline of release 1.1, the plan's section 6.3
[[goal]]
figure = "die_area_um2"
max = 124341
