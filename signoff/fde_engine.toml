include = "signoff/fde_engine.limits.toml"
design = "design.json"

[files]
synth = "build/fde_engine/synth/fde_engine.v"
def = "build/fde_engine/final/fde_engine.def"
gds = "build/fde_engine/final/fde_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_engine.shift.sdc"]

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
