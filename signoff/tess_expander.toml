include = "signoff/tess_expander.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tess_expander.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# Scan ports outside the test modes, held to the test modes' 40% of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow; the RTL holds the scan ports as stubs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes between clocks or between distant branches of the core tree; they are transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["hs_data[196]", "hs_data[197]", "hs_data[198]", "hs_data[199]", "hs_data[200]", "hs_data[201]", "hs_data[202]"]
reason = "reserved bits of the patch record that the store does not keep; the record's other reserved bits travel with it"

[[allow]]
what = "unread_input"
names = ["pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CTRL holds only enable (bit 0) and max_factor (bits 14 to 8), and no other register is writable"

# Handshakes and status between the clocks, each bit through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.snap_req", "u_core_regs.cfg_ack", "u_core_regs.idle_status", "u_core_regs.snap_ack",
  "u_jtag_tap.bist_req", "u_mbist_ctrl.bist_ack", "u_mbist_ctrl.done", "u_mbist_ctrl.fail", "u_mbist_ctrl.running"]
reason = "four-phase request and acknowledge levels, the core's idle flag and the BIST result, each held until the far side has seen it"

# Data held stable while a synchronized request or acknowledge qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_word"]
to = ["u_core_regs.cfg_enable", "u_core_regs.cfg_max_factor"]
reason = "the configuration word is held while cfg_req is high, and the core loads it on its synchronized copy"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_sel"]
to = ["u_core_regs.snap_data"]
reason = "the counter select is held while snap_req is high, and the core samples the counter on its synchronized copy"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_data"]
to = ["u_apb_regs.prdata"]
reason = "the snapshot is held while snap_ack is high, and the APB side reads it on its synchronized copy"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_n"]
reason = "the core reset pin is sampled as data by a two-flop synchronizer, so every core register has a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta_n"]
reason = "the APB reset pin is sampled as data by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_jtag_tap.link_sync"]
reason = "the core reset clears the TAP's crossing registers at once and is released on TCK through two flops"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist_ctrl.u_sync.meta"]
reason = "the TAP reset reaches the BIST engine through a two-flop synchronizer, so that no new run starts while it is asserted"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.sync_n", "u_core_reset.sync_n"]
reason = "each domain's synchronized reset returns the far ends of its crossings to idle through the other domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous clear of the TAP; the TAP leaves Test-Logic-Reset only on TCK edges with TMS low, so the release needs no synchronizer"

# Each rail is fed at its own bumps, on the 50 um grid from the block origin,
# at the M9 straps under each 16 um pad (the power stage writes these points)
[power]
mode = "func"
# The sustained maximum-factor section of the workload, where the drop limit is defined
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [["M9", 31.250, 19.000], ["M9", 31.250, 25.000], ["M9", 31.250, 31.000], ["M9", 26.250, 19.000], ["M9", 26.250, 25.000], ["M9", 26.250, 31.000], ["M9", 21.250, 19.000], ["M9", 21.250, 25.000], ["M9", 21.250, 31.000], ["M9", 31.250, 119.000], ["M9", 31.250, 125.000], ["M9", 31.250, 131.000], ["M9", 26.250, 119.000], ["M9", 26.250, 125.000], ["M9", 26.250, 131.000], ["M9", 21.250, 119.000], ["M9", 21.250, 125.000], ["M9", 21.250, 131.000], ["M9", 81.250, 69.000], ["M9", 81.250, 75.000], ["M9", 81.250, 81.000], ["M9", 76.250, 69.000], ["M9", 76.250, 75.000], ["M9", 76.250, 81.000], ["M9", 71.250, 69.000], ["M9", 71.250, 75.000], ["M9", 71.250, 81.000], ["M9", 131.250, 19.000], ["M9", 131.250, 25.000], ["M9", 131.250, 31.000], ["M9", 126.250, 19.000], ["M9", 126.250, 25.000], ["M9", 126.250, 31.000], ["M9", 121.250, 19.000], ["M9", 121.250, 25.000], ["M9", 121.250, 31.000], ["M9", 131.250, 119.000], ["M9", 131.250, 125.000], ["M9", 131.250, 131.000], ["M9", 126.250, 119.000], ["M9", 126.250, 125.000], ["M9", 126.250, 131.000], ["M9", 121.250, 119.000], ["M9", 121.250, 125.000], ["M9", 121.250, 131.000], ["M9", 181.250, 69.000], ["M9", 181.250, 75.000], ["M9", 181.250, 81.000], ["M9", 176.250, 69.000], ["M9", 176.250, 75.000], ["M9", 176.250, 81.000], ["M9", 171.250, 69.000], ["M9", 171.250, 75.000], ["M9", 171.250, 81.000], ["M9", 231.250, 19.000], ["M9", 231.250, 25.000], ["M9", 231.250, 31.000], ["M9", 226.250, 19.000], ["M9", 226.250, 25.000], ["M9", 226.250, 31.000], ["M9", 221.250, 19.000], ["M9", 221.250, 25.000], ["M9", 221.250, 31.000], ["M9", 231.250, 119.000], ["M9", 231.250, 125.000], ["M9", 231.250, 131.000], ["M9", 226.250, 119.000], ["M9", 226.250, 125.000], ["M9", 226.250, 131.000], ["M9", 221.250, 119.000], ["M9", 221.250, 125.000], ["M9", 221.250, 131.000]]
sources.VSS = [["M9", 28.750, 69.000], ["M9", 28.750, 75.000], ["M9", 28.750, 81.000], ["M9", 23.750, 69.000], ["M9", 23.750, 75.000], ["M9", 23.750, 81.000], ["M9", 18.750, 69.000], ["M9", 18.750, 75.000], ["M9", 18.750, 81.000], ["M9", 78.750, 19.000], ["M9", 78.750, 25.000], ["M9", 78.750, 31.000], ["M9", 73.750, 19.000], ["M9", 73.750, 25.000], ["M9", 73.750, 31.000], ["M9", 68.750, 19.000], ["M9", 68.750, 25.000], ["M9", 68.750, 31.000], ["M9", 78.750, 119.000], ["M9", 78.750, 125.000], ["M9", 78.750, 131.000], ["M9", 73.750, 119.000], ["M9", 73.750, 125.000], ["M9", 73.750, 131.000], ["M9", 68.750, 119.000], ["M9", 68.750, 125.000], ["M9", 68.750, 131.000], ["M9", 128.750, 69.000], ["M9", 128.750, 75.000], ["M9", 128.750, 81.000], ["M9", 123.750, 69.000], ["M9", 123.750, 75.000], ["M9", 123.750, 81.000], ["M9", 118.750, 69.000], ["M9", 118.750, 75.000], ["M9", 118.750, 81.000], ["M9", 178.750, 19.000], ["M9", 178.750, 25.000], ["M9", 178.750, 31.000], ["M9", 173.750, 19.000], ["M9", 173.750, 25.000], ["M9", 173.750, 31.000], ["M9", 168.750, 19.000], ["M9", 168.750, 25.000], ["M9", 168.750, 31.000], ["M9", 178.750, 119.000], ["M9", 178.750, 125.000], ["M9", 178.750, 131.000], ["M9", 173.750, 119.000], ["M9", 173.750, 125.000], ["M9", 173.750, 131.000], ["M9", 168.750, 119.000], ["M9", 168.750, 125.000], ["M9", 168.750, 131.000], ["M9", 228.750, 69.000], ["M9", 228.750, 75.000], ["M9", 228.750, 81.000], ["M9", 223.750, 69.000], ["M9", 223.750, 75.000], ["M9", 223.750, 81.000], ["M9", 218.750, 69.000], ["M9", 218.750, 75.000], ["M9", 218.750, 81.000]]
