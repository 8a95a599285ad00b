# Teslin-XBAR sign-off configuration
include = "signoff/teslin_xbar.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/teslin_xbar.v"
def = "build/final/teslin_xbar.def"
gds = "build/final/teslin_xbar.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/teslin_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/teslin_xbar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/teslin_xbar_capture.sdc"]

# Buffer macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added after the floorplan; scan_out is tied low in the RTL"
