# Foxglove-BRP release 1.1, the ECO on the routed 1.0 database

include = "signoff/foxglove_brp.limits.toml"
name = "foxglove_brp-eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/foxglove_brp.synth.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/gds/foxglove_brp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# The ECO starts from the routed 1.0 database before fill. The cells under
# except are those that the ECO stage lists in its record as swept (92 gates
# of the old cones that drive nothing after the patch) and as moved (11 tie
# cells of the elastic buffers' inputs, which the 1.0 clock-tree stage left
# outside their lane regions).
[frozen]
start = "build/pnr/10_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The functional patch sweeps the gates of the replaced cones that no longer drive anything, and the lane tie cells move into their lane regions."
except = [
  "_071954_", "_073763_", "_073788_", "_073877_", "_073879_", "_073881_", "_073882_",
  "_073883_", "_073884_", "_073885_", "_073886_", "_073887_", "_073888_", "_073889_",
  "_075602_", "_075603_", "_075604_", "_090103_", "_090104_", "_090105_", "_090427_",
  "_091846_", "_091847_", "_091865_", "_091906_", "_091907_", "_091995_", "_091996_",
  "_091997_", "_091998_", "_091999_", "_092000_", "_092001_", "_092002_", "_092003_",
  "_092004_", "_092005_", "_092006_", "_092007_", "_092008_", "_092009_", "_092495_",
  "_092590_", "_096983_", "_096984_", "_096985_", "_096986_", "_096987_", "_097111_",
  "_097112_", "_098021_", "_098022_", "_100744_", "_100745_", "_100935_", "_100936_",
  "_100937_", "_101000_", "_101001_", "_101002_", "_101003_", "_101004_", "_101005_",
  "_101006_", "_101007_", "_101008_", "_101009_", "_101010_", "_101011_", "_101012_",
  "_101013_", "_101014_", "_101015_", "_101016_", "_101017_", "_101018_", "_101019_",
  "_101133_", "_101154_", "_101155_", "_101156_", "_101157_", "_101158_", "_101159_",
  "_101358_", "_101359_", "_101360_", "_101377_", "_101378_", "_101396_", "_101413_",
  "rebuffer519",
  "u_lane1.u_mem.u_mem_5541", "u_lane1.u_mem.u_mem_5545", "u_lane1.u_mem.u_mem_5546",
  "u_lane1.u_mem.u_mem_5547", "u_lane2.u_mem.u_mem_5538", "u_lane2.u_mem.u_mem_5539",
  "u_lane2.u_mem.u_mem_5542", "u_lane2.u_mem.u_mem_5543", "u_lane3.u_mem.u_mem_5540",
  "u_lane3.u_mem.u_mem_5544", "u_lane3.u_mem.u_mem_8282",
]
