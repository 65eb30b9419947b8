# Tower partition sign-off after the second metal-only ECO, 16-channel derivative
include = ["signoff/tpg_tower_d4_eco2.limits.toml", "signoff/tpg_tower_d4.feeds.toml"]
design = "build/d4/eco2/designs/tpg_tower_d4.json"

# Release 1.4's synthesized partition with the SRAM write enables held low
# in scan as the layout holds them; proved equal to the twice-patched RTL
[files]
synth = "build/d4/eco2/netlist/tpg_tower_d4.v"
def = "build/d4/tpg_tower_d4/13_metal_eco2.def"
gds = "build/d4/tpg_tower_d4/13_metal_eco2.gds"

# Both ECOs rewire in metal and vias alone on release 1.3's rebuilt layout
[frozen]
start = "build/d4/tpg_tower_d4/11_finish.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/tpg_tower.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_tower.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# History SRAM, in the top's testbench only
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched on the placed database, after synthesis"

# Port budgets derived from the top
[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["frame_*"]
input_ns = [0.1, 1.5]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = ["cfg_ack", "cfg_error", "cfg_rdata"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["fit_*"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
