include = ["signoff/fde_engine_1_3_1.limits.toml", "signoff/fde_engine_1_3_1.sources.toml"]
design = "designs/fde_engine_1_3_1.json"

# RELEASE 1.3.1 AS BUILT FROM ITS COMMIT (make release-1.3.1)
[files]
synth = "build/release-1.3.1/build/fde_engine/synth/fde_engine.v"
def = "build/release-1.3.1/build/fde_engine/metal/fde_engine.def"
gds = "build/release-1.3.1/build/fde_engine/metal/fde_engine.gds"

# METAL-ONLY CHANGE
# Release 1.3.1 keeps the base layers of release 1.3. The changed nets reach the M1 pins of their
# cells through new V1 vias, whose M1 enclosure the DEF draws on M1; every other net keeps its M1.
[frozen]
start = "build/release-1.3.1/build/base-1.3/build/fde_engine/eco/fde_engine.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
except = ["eco_clear", "eco_clear_n", "eco_keep3_d", "eco_keep3_n", "eco_keep4_d", "eco_keep4_n", "eco_keep5_d",
  "eco_keep5_n", "eco_load", "eco_load_n", "_000414_", "_082206_", "_082207_", "net4335", "net4560",
  "spare_core_84_tie_low", "spare_core_90_tie_low", "spare_core_93_tie_low", "spare_core_126_tie_low"]
reason = "the 19 nets of the patch (build/release-1.3.1/src/flow/patch-1.3.1.csv) gain and lose V1 vias at their pins"

# MODES
[[mode]]
name = "func"
sdc = ["build/release-1.3.1/src/constraints/fde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release-1.3.1/src/constraints/fde_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/release-1.3.1/src/constraints/fde_engine.capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["build/release-1.3.1/src/rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/release-1.3.1/src/rtl/mem/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/release-1.3.1/src/rtl/mem/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/release-1.3.1/src/rtl/mem/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_inbuf.write_gray", "u_inbuf.read_gray", "u_outbuf.write_gray", "u_outbuf.read_gray", "u_outbuf.credit_gray", "u_inbuf.error_toggle"]
reason = "FIFO pointers and the credit total cross in Gray code, one bit changing per step; a framing error crosses as a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_core_reset.sync_stage2", "u_out_core_reset.sync_stage2"]
reason = "the reset of each FIFO's core half reaches its port half only through a two-flop synchronizer on fe_clk or fec_clk (u_in_fe_reset, u_out_fec_reset)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "fec_rst_n"]
reason = "each raw reset enters only reset synchronizers: it clears its own domain's synchronizers at once (u_core_reset, u_in_core_reset, u_out_core_reset, u_in_fe_reset, u_out_fec_reset) and reaches the other FIFO half only at the first stage of u_in_core_reset or u_out_core_reset, which assert and release on core_clk; in shift every synchronizer runs on scan_clk and the tester holds the resets"
