include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.sources.toml"]
design = "designs/fde_engine.json"

[files]
synth = "build/fde_engine/synth/fde_engine.v"
def = "build/fde_engine/eco/fde_engine.def"
gds = "build/fde_engine/eco/fde_engine.gds"

# SAME PORTS AND OUTLINE AS RELEASE 1.3.1
# Release 1.6 lays out the 1.0 GHz engine again with new base layers, so only what a parent sees
# is compared with the signed-off layout of release 1.3.1.
[frozen]
start = "build/release-1.3.1/build/fde_engine/metal/fde_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 takes the place of a release 1.3.1 engine in the lane, so its ports, pin shapes, pin order and outline are those of release 1.3.1"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fde_engine.capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/mem/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/mem/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/fakeram7_128x64.sv"]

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
