# Foxglove-BRP release 1.5, the 1.25 GHz grade with the Golay correlator of the standard

include = "signoff/foxglove_brp.limits.toml"
name = "foxglove_brp-golay"
design = "build/golay/src/design.json"

[files]
synth = "build/golay/synth/foxglove_brp.synth.v"
def = "build/golay/pnr/final.def"
gds = "build/golay/gds/foxglove_brp.gds"

[[mode]]
name = "func"
sdc = ["constraints/hs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeregfile models have the wrong ports, and its fakeram model ORs
# writes, so every macro is simulated with the project's own model.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.wr_gray_q", "u_lane1.wr_gray_q", "u_lane2.wr_gray_q", "u_lane3.wr_gray_q"]
reason = "Gray-coded write pointer of each elastic buffer, from lane_clkN into core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.rd_gray_q", "u_lane1.rd_gray_q", "u_lane2.rd_gray_q", "u_lane3.rd_gray_q"]
reason = "Gray-coded read pointer of each elastic buffer, from core_clk into lane_clkN through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
reason = "Reset pins are asynchronous to every clock. Each enters only the two-flop synchronizer of its own clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.stage2_q", "u_lane0_wr_lane_reset_sync.u_sync.stage2_q", "u_lane1_wr_lane_reset_sync.u_sync.stage2_q", "u_lane2_wr_lane_reset_sync.u_sync.stage2_q", "u_lane3_wr_lane_reset_sync.u_sync.stage2_q"]
reason = "Synchronized resets carried into the other domains that they clear, through a second two-flop synchronizer there."

[[allow]]
what = "unread_input"
names = ["cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "No command header and no register field uses bits 27 to 24 of a command word."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched after global placement. The RTL ties scan_out low."

# The grade's clock. Closure is sign-off's slack items at this period; the
# goal only guards that the constraints say 800 ps.
[[goal]]
figure = "period_ns"
max = 0.8
