include = "signoff/tess_expander.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tess_expander.v"
def = "build/flow/place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The SDC drives every input, clocks and resets included, from the board-side BUFx4
[[timing.port]]
name = ["clk", "pclk", "tck", "rst_n", "presetn", "trst_n"]
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow; the RTL holds the scan ports as stubs"

[power]
mode = "func"
