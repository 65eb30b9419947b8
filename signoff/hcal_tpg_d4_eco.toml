# Trigger primitive generator sign-off after the metal-only ECO, 16-channel derivative
include = ["signoff/hcal_tpg_d4_eco.limits.toml", "signoff/hcal_tpg_d4.feeds.toml"]
design = "build/d4/eco/designs/hcal_tpg_d4.json"
related_clocks = [["clk_core", "clk_ro"]]

[files]
synth = "build/d4/eco/synth/hcal_tpg_d4.v"
def = "build/d4/hcal_tpg_d4/12_metal_eco.def"
gds = "build/d4/hcal_tpg_d4/12_metal_eco.gds"

# The ECO rewires in metal and vias alone on release 1.3's rebuilt layout
[frozen]
start = "build/d4/hcal_tpg_d4/11_finish.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/hcal_tpg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcal_tpg.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Hardened partition; its hand-off views come from its layout after the ECO
[[macro]]
name = "tpg_tower_d4"
lef = "build/d4/views_eco/tpg_tower_d4/tpg_tower_d4.lef"
lib = { slow = "build/d4/views_eco/tpg_tower_d4/tpg_tower_d4_slow.lib", typical = "build/d4/views_eco/tpg_tower_d4/tpg_tower_d4_typ.lib", fast = "build/d4/views_eco/tpg_tower_d4/tpg_tower_d4_fast.lib" }
gds = "build/d4/tpg_tower_d4/12_metal_eco.gds"
report = "build/signoff/tpg_tower_d4_eco/report.json"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched on the placed database, after synthesis"

# Scan chains in the functional mode, where their data is ignored
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Lower HTRANS bit, which the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a sequential transfer is served as a non-sequential one, so only ahb_htrans[1] is read"

# Configuration handshake between the bus and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_config_core.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_write", "u_ahb_slave.held_wdata", "u_ahb_slave.held_address"]
to = ["u_config_core.access_write", "u_config_core.access_wdata", "u_config_core.access_address"]
reason = "held by the slave while the request is up, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.response_error", "u_config_core.response_data"]
reason = "held by the core while the acknowledge is up, and taken by the slave on the synchronized acknowledge"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.u_sync.u_first", "u_reset_core.u_sync.u_second"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ro_n"]
to = ["u_reset_ro.u_sync.u_first", "u_reset_ro.u_sync.u_second"]
reason = "asserted asynchronously and released through the readout reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["u_reset_ahb.u_sync.u_first", "u_reset_ahb.u_sync.u_second"]
reason = "asserted asynchronously and released through the bus reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.u_sync.u_second"]
reason = "the core-in-reset flag, which the readout and bus domains take through synchronizers of their own"
