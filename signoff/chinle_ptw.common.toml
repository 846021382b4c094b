# Chinle-PTW sign-off tables of every layout

# technology set-up of the memory release
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode
# Chains 0 to 6 keep the TLB port budget on clk_walk, and chain 7 the
# register port budget on clk_cfg, which is longer.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# macros with the project's replacing-write models
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/asap7/lef/fakeram_256x128.lef"
lib = { slow = "build/platform/asap7/lib/NLDM/fakeram_256x128.lib", typical = "build/platform/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/platform/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
lef = "build/platform/asap7/lef/fakeram7_256x34.lef"
lib = { slow = "build/platform/asap7/lib/NLDM/fakeram7_256x34.lib", typical = "build/platform/asap7/lib/NLDM/fakeram7_256x34.lib", fast = "build/platform/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by clock gate after global placement, and the chains are stitched again by clock leaf once the clock tree is built"

# fixed AXI read fields and reserved response bits
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen", "axi_arsize", "axi_arburst",
         "rsp_data[54]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]",
         "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]"]
reason = "every read is one aligned 64-byte line in two 256-bit beats (INCR), and rsp_data bits 63:54 are reserved as 0"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_level", "u_cfg_bridge.acknowledge_level"]
reason = "four-phase handshake levels, each into a two-flop ptw_sync in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_write", "u_cfg_bridge.held_addr", "u_cfg_bridge.held_wdata"]
to = ["u_cfg_bridge.access_write", "u_cfg_bridge.access_addr", "u_cfg_bridge.access_wdata"]
reason = "held by the cfg side while the request level is high, and loaded on the walk side only when its synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_rdata"]
to = ["u_cfg_bridge.cfg_rdata"]
reason = "held by the walk side while the acknowledge level is high, and loaded on the cfg side only when its synchronized acknowledge level rises"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_walk_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop synchronizers of ptw_reset_sync"
