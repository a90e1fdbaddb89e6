include = "signoff/dbf_1200.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dbf_1200/1_synth.v"
odb = "build/dbf_1200_spare_eco/final.odb"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously into its dbf_reset_sync and is released on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive, so the raw resets reach only the first two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring*pending*"]
to = ["u_ctrl*u_sync_commit*stage1*", "u_ctrl*u_sync_bist/stage1*"]
gated_by = ["u_ctrl*bist_held*", "u_ring_reset_sync*stage2*"]
reason = "PENDING and START levels of the commit and BIST handshakes into clk, forced low by the ring reset as it asserts; the START synchronizer stays in reset for 32 cycles after a clk reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring*bist_captured*"]
to = ["u_ctrl*u_sync_bist_captured*stage1*"]
gated_by = ["u_ring_reset_sync*stage2*"]
reason = "BIST_DONE level back into clk, on which the filter domain lowers its BIST acknowledge, forced low by the ring reset as it asserts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl*commit_ack*", "u_ctrl*bist_ack*", "u_axis_in*error_bits*"]
to = ["u_ring*u_sync_commit_ack*stage1*", "u_ring*u_sync_bist_ack*stage1*", "u_ring*u_sync_errors*stage1*"]
gated_by = ["u_reset_sync*stage2*"]
reason = "acknowledge levels of both handshakes and the sticky stream error bits into ring_clk, forced low by the clk reset as it asserts"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync*stage2*"]
to = ["u_ctrl*u_sync_commit*stage1*", "u_ctrl*u_sync_bist/stage1*", "u_ctrl*u_sync_bist_captured*stage1*"]
gated_by = ["u_ctrl*bist_held*"]
modes = ["func"]
reason = "the ring domain's synchronized reset forces PENDING, START and BIST_DONE low as it asserts, and reaches the filter domain only through their synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync*stage2*"]
to = ["u_ring*u_sync_commit_ack*stage1*", "u_ring*u_sync_bist_ack*stage1*", "u_ring*u_sync_errors*stage1*"]
modes = ["func"]
reason = "the filter domain's synchronized reset forces both acknowledges and the stream error bits low as it asserts, and reaches the ring domain only through their synchronizers"

[[crossing]]
scheme = "qualified"
from = [
  "u_ring*shadow_width*", "u_ring*shadow_height*", "u_ring*shadow_edge_threshold*", "u_ring*shadow_mass_floor*",
  "u_ring*shadow_range_shift*", "u_ring*shadow_amp_shift*", "u_ring*g_amp*entries*", "u_ring*g_class*entries*",
]
reason = "shadow registers hold still while BUSY, and clk loads them only on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_bist*result[*"]
reason = "per-bank BIST results hold still from before the acknowledge, and ring_clk captures them on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after floorplan and are stitched after placement, and the RTL ties scan_out low"

# DRY METAL-ONLY ECO
# flow/spare_eco.tcl puts one spare buffer into a ring net of the final layout and
# routes the changed nets. Only frozen and equiv are run on it: the base layers must
# stand as they were, and the netlist must still equal the synthesis.
[frozen]
start = "build/dbf_1200/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
