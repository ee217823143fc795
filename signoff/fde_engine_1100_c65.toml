include = ["signoff/fde_engine_1100_c65.limits.toml", "signoff/fde_engine_1100_c65.sources.toml"]
design = "designs/fde_engine_1100_c65.json"

# BUILT BY THE FLOW OF RELEASE 1.5 ON THE RTL OF THIS TREE (make derivative)
[files]
synth = "build/derivative/build/fde_engine_1100_c65/synth/fde_engine.v"
def = "build/derivative/build/fde_engine_1100_c65/eco/fde_engine.def"
gds = "build/derivative/build/fde_engine_1100_c65/eco/fde_engine.gds"

# SAME PORTS AND PIN ORDER AS RELEASE 1.3.1
# The derivative is a smaller outline of the 1.1 GHz grade, so its pins move with its edges and
# only the ports and their order along each edge are compared with the signed-off layout of the
# 1.0 GHz grade.
[frozen]
start = "build/release-1.3.1/build/fde_engine/metal/fde_engine.def"
keep = ["ports", "pin_order"]
reason = "a parent connects the derivative as it connects release 1.3.1: the same ports, in the same order along the west and east edges"

# MODES
[[mode]]
name = "func"
sdc = ["build/derivative/src/constraints/fde_engine_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/derivative/src/constraints/fde_engine_1100.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/derivative/src/constraints/fde_engine_1100.capture.sdc"]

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
