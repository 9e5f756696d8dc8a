# Phobos-DCC subsystem sign-off configuration
include = "signoff/phobos_dcc.limits.toml"
design = "designs/phobos_dcc.json"

[files]
synth = "build/phobos_dcc/results/1_2_yosys.v"
odb = "build/phobos_dcc/results/6_final.odb"
gds = "build/phobos_dcc/results/6_final.gds"

# Modes: the constraints pick clocks and case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/phobos_dcc.sdc", "constraints/phobos_dcc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phobos_dcc.sdc", "constraints/phobos_dcc_scan.sdc"]

# The hardened slice, placed four times
[[macro]]
name = "dcc_slice"
lef = "build/phobos_dcc/views/dcc_slice.lef"
gds = "build/dcc_slice/views/dcc_slice.gds"
lib = { slow = "build/dcc_slice/views/dcc_slice_ss.lib", typical = "build/dcc_slice/views/dcc_slice_tt.lib", fast = "build/dcc_slice/views/dcc_slice_ff.lib" }

# SRAMs of the top and of the slices, with the project's own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Ports that the interface fixes or leaves unused
[[allow]]
what = "unread_input"
names = [
  "rb*_wdata_data[24]", "rb*_wdata_data[25]", "rb*_wdata_data[26]", "rb*_wdata_data[27]", "rb*_wdata_data[28]", "rb*_wdata_data[29]", "rb*_wdata_data[30]", "rb*_wdata_data[31]",
  "rb*_wdata_data[56]", "rb*_wdata_data[57]", "rb*_wdata_data[58]", "rb*_wdata_data[59]", "rb*_wdata_data[60]", "rb*_wdata_data[61]", "rb*_wdata_data[62]", "rb*_wdata_data[63]",
  "rb*_wdata_data[88]", "rb*_wdata_data[89]", "rb*_wdata_data[90]", "rb*_wdata_data[91]", "rb*_wdata_data[92]", "rb*_wdata_data[93]", "rb*_wdata_data[94]", "rb*_wdata_data[95]",
  "rb*_wdata_data[120]", "rb*_wdata_data[121]", "rb*_wdata_data[122]", "rb*_wdata_data[123]", "rb*_wdata_data[124]", "rb*_wdata_data[125]", "rb*_wdata_data[126]", "rb*_wdata_data[127]",
  "rb*_wdata_data[152]", "rb*_wdata_data[153]", "rb*_wdata_data[154]", "rb*_wdata_data[155]", "rb*_wdata_data[156]", "rb*_wdata_data[157]", "rb*_wdata_data[158]", "rb*_wdata_data[159]",
  "rb*_wdata_data[184]", "rb*_wdata_data[185]", "rb*_wdata_data[186]", "rb*_wdata_data[187]", "rb*_wdata_data[188]", "rb*_wdata_data[189]", "rb*_wdata_data[190]", "rb*_wdata_data[191]",
  "rb*_wdata_data[216]", "rb*_wdata_data[217]", "rb*_wdata_data[218]", "rb*_wdata_data[219]", "rb*_wdata_data[220]", "rb*_wdata_data[221]", "rb*_wdata_data[222]", "rb*_wdata_data[223]",
  "rb*_wdata_data[248]", "rb*_wdata_data[249]", "rb*_wdata_data[250]", "rb*_wdata_data[251]", "rb*_wdata_data[252]", "rb*_wdata_data[253]", "rb*_wdata_data[254]", "rb*_wdata_data[255]",
]
reason = "a sample is a 24-bit depth in a 32-bit container, and the interface ignores bits 31:24 of each container on writes"

[[allow]]
what = "constant_output"
names = [
  "rb*_rdata_data[24]", "rb*_rdata_data[25]", "rb*_rdata_data[26]", "rb*_rdata_data[27]", "rb*_rdata_data[28]", "rb*_rdata_data[29]", "rb*_rdata_data[30]", "rb*_rdata_data[31]",
  "rb*_rdata_data[56]", "rb*_rdata_data[57]", "rb*_rdata_data[58]", "rb*_rdata_data[59]", "rb*_rdata_data[60]", "rb*_rdata_data[61]", "rb*_rdata_data[62]", "rb*_rdata_data[63]",
  "rb*_rdata_data[88]", "rb*_rdata_data[89]", "rb*_rdata_data[90]", "rb*_rdata_data[91]", "rb*_rdata_data[92]", "rb*_rdata_data[93]", "rb*_rdata_data[94]", "rb*_rdata_data[95]",
  "rb*_rdata_data[120]", "rb*_rdata_data[121]", "rb*_rdata_data[122]", "rb*_rdata_data[123]", "rb*_rdata_data[124]", "rb*_rdata_data[125]", "rb*_rdata_data[126]", "rb*_rdata_data[127]",
  "rb*_rdata_data[152]", "rb*_rdata_data[153]", "rb*_rdata_data[154]", "rb*_rdata_data[155]", "rb*_rdata_data[156]", "rb*_rdata_data[157]", "rb*_rdata_data[158]", "rb*_rdata_data[159]",
  "rb*_rdata_data[184]", "rb*_rdata_data[185]", "rb*_rdata_data[186]", "rb*_rdata_data[187]", "rb*_rdata_data[188]", "rb*_rdata_data[189]", "rb*_rdata_data[190]", "rb*_rdata_data[191]",
  "rb*_rdata_data[216]", "rb*_rdata_data[217]", "rb*_rdata_data[218]", "rb*_rdata_data[219]", "rb*_rdata_data[220]", "rb*_rdata_data[221]", "rb*_rdata_data[222]", "rb*_rdata_data[223]",
  "rb*_rdata_data[248]", "rb*_rdata_data[249]", "rb*_rdata_data[250]", "rb*_rdata_data[251]", "rb*_rdata_data[252]", "rb*_rdata_data[253]", "rb*_rdata_data[254]", "rb*_rdata_data[255]",
]
reason = "a sample is a 24-bit depth in a 32-bit container, and the interface reads bits 31:24 of each container as zero"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "every L2 request addresses a whole 512-bit beat or a 1 KiB tile, so its byte offset within a beat is zero"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# Resets assert asynchronously and are synchronized before use
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "core and ring resets, asynchronous assertion at the subsystem pins"

# In shift mode the reset synchronizers are bypassed by scan_mode
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the resets straight to the registers while the clocks shift"

# Register ring handshake of the top's own node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.handshake_request"]
reason = "four-phase request of the ring node, from ring_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_acknowledge", "u_ring_node.ready_shown"]
reason = "acknowledge and core-ready level of the ring node, from clk into ring_clk; the top's core is ready once the metadata is initialized"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core_ready_sync.q"]
reason = "the ring side's view of core-ready, returned into clk so that the core side knows the ring has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
reason = "request payload, held while the request is up and captured after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_status", "u_ring_node.core_data"]
reason = "response payload, held from the rise of the acknowledge until the request falls, also across a core reset, and captured after the acknowledge's synchronizer"

# Port budgets in shift mode, as in func
[[timing.port]]
name = "rb*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4

# Clocks and asynchronous resets
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Test ports; chain 3 is on ring_clk
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[3]"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[3]"
output_ns = [0.0, 2.0]
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
load_ff = 4

# Supply bumps on M9: one VDD and one VSS bump in every 54-um square on
# 20-um pads, fed at five points along each strap of the rail under each pad.
# They follow the floorplan's grid, and make flow-top-bumps prints them again
# for a new outline or grid.
[power]
sources.VDD = [
  ["M9", 4.800, 51.940],
  ["M9", 4.800, 55.940],
  ["M9", 4.800, 59.940],
  ["M9", 4.800, 63.940],
  ["M9", 4.800, 67.940],
  ["M9", 10.800, 51.940],
  ["M9", 10.800, 55.940],
  ["M9", 10.800, 59.940],
  ["M9", 10.800, 63.940],
  ["M9", 10.800, 67.940],
  ["M9", 16.800, 51.940],
  ["M9", 16.800, 55.940],
  ["M9", 16.800, 59.940],
  ["M9", 16.800, 63.940],
  ["M9", 16.800, 67.940],
  ["M9", 4.800, 105.940],
  ["M9", 4.800, 109.940],
  ["M9", 4.800, 113.940],
  ["M9", 4.800, 117.940],
  ["M9", 4.800, 121.940],
  ["M9", 10.800, 105.940],
  ["M9", 10.800, 109.940],
  ["M9", 10.800, 113.940],
  ["M9", 10.800, 117.940],
  ["M9", 10.800, 121.940],
  ["M9", 16.800, 105.940],
  ["M9", 16.800, 109.940],
  ["M9", 16.800, 113.940],
  ["M9", 16.800, 117.940],
  ["M9", 16.800, 121.940],
  ["M9", 4.800, 159.940],
  ["M9", 4.800, 163.940],
  ["M9", 4.800, 167.940],
  ["M9", 4.800, 171.940],
  ["M9", 4.800, 175.940],
  ["M9", 10.800, 159.940],
  ["M9", 10.800, 163.940],
  ["M9", 10.800, 167.940],
  ["M9", 10.800, 171.940],
  ["M9", 10.800, 175.940],
  ["M9", 16.800, 159.940],
  ["M9", 16.800, 163.940],
  ["M9", 16.800, 167.940],
  ["M9", 16.800, 171.940],
  ["M9", 16.800, 175.940],
  ["M9", 4.800, 213.940],
  ["M9", 4.800, 217.940],
  ["M9", 4.800, 221.940],
  ["M9", 4.800, 225.940],
  ["M9", 4.800, 229.940],
  ["M9", 10.800, 213.940],
  ["M9", 10.800, 217.940],
  ["M9", 10.800, 221.940],
  ["M9", 10.800, 225.940],
  ["M9", 10.800, 229.940],
  ["M9", 16.800, 213.940],
  ["M9", 16.800, 217.940],
  ["M9", 16.800, 221.940],
  ["M9", 16.800, 225.940],
  ["M9", 16.800, 229.940],
  ["M9", 4.800, 267.940],
  ["M9", 4.800, 271.940],
  ["M9", 4.800, 275.940],
  ["M9", 4.800, 279.940],
  ["M9", 4.800, 283.940],
  ["M9", 10.800, 267.940],
  ["M9", 10.800, 271.940],
  ["M9", 10.800, 275.940],
  ["M9", 10.800, 279.940],
  ["M9", 10.800, 283.940],
  ["M9", 16.800, 267.940],
  ["M9", 16.800, 271.940],
  ["M9", 16.800, 275.940],
  ["M9", 16.800, 279.940],
  ["M9", 16.800, 283.940],
  ["M9", 58.800, 51.940],
  ["M9", 58.800, 55.940],
  ["M9", 58.800, 59.940],
  ["M9", 58.800, 63.940],
  ["M9", 58.800, 67.940],
  ["M9", 64.800, 51.940],
  ["M9", 64.800, 55.940],
  ["M9", 64.800, 59.940],
  ["M9", 64.800, 63.940],
  ["M9", 64.800, 67.940],
  ["M9", 70.800, 51.940],
  ["M9", 70.800, 55.940],
  ["M9", 70.800, 59.940],
  ["M9", 70.800, 63.940],
  ["M9", 70.800, 67.940],
  ["M9", 58.800, 105.940],
  ["M9", 58.800, 109.940],
  ["M9", 58.800, 113.940],
  ["M9", 58.800, 117.940],
  ["M9", 58.800, 121.940],
  ["M9", 64.800, 105.940],
  ["M9", 64.800, 109.940],
  ["M9", 64.800, 113.940],
  ["M9", 64.800, 117.940],
  ["M9", 64.800, 121.940],
  ["M9", 70.800, 105.940],
  ["M9", 70.800, 109.940],
  ["M9", 70.800, 113.940],
  ["M9", 70.800, 117.940],
  ["M9", 70.800, 121.940],
  ["M9", 58.800, 159.940],
  ["M9", 58.800, 163.940],
  ["M9", 58.800, 167.940],
  ["M9", 58.800, 171.940],
  ["M9", 58.800, 175.940],
  ["M9", 64.800, 159.940],
  ["M9", 64.800, 163.940],
  ["M9", 64.800, 167.940],
  ["M9", 64.800, 171.940],
  ["M9", 64.800, 175.940],
  ["M9", 70.800, 159.940],
  ["M9", 70.800, 163.940],
  ["M9", 70.800, 167.940],
  ["M9", 70.800, 171.940],
  ["M9", 70.800, 175.940],
  ["M9", 58.800, 213.940],
  ["M9", 58.800, 217.940],
  ["M9", 58.800, 221.940],
  ["M9", 58.800, 225.940],
  ["M9", 58.800, 229.940],
  ["M9", 64.800, 213.940],
  ["M9", 64.800, 217.940],
  ["M9", 64.800, 221.940],
  ["M9", 64.800, 225.940],
  ["M9", 64.800, 229.940],
  ["M9", 70.800, 213.940],
  ["M9", 70.800, 217.940],
  ["M9", 70.800, 221.940],
  ["M9", 70.800, 225.940],
  ["M9", 70.800, 229.940],
  ["M9", 58.800, 267.940],
  ["M9", 58.800, 271.940],
  ["M9", 58.800, 275.940],
  ["M9", 58.800, 279.940],
  ["M9", 58.800, 283.940],
  ["M9", 64.800, 267.940],
  ["M9", 64.800, 271.940],
  ["M9", 64.800, 275.940],
  ["M9", 64.800, 279.940],
  ["M9", 64.800, 283.940],
  ["M9", 70.800, 267.940],
  ["M9", 70.800, 271.940],
  ["M9", 70.800, 275.940],
  ["M9", 70.800, 279.940],
  ["M9", 70.800, 283.940],
  ["M9", 112.800, 51.940],
  ["M9", 112.800, 55.940],
  ["M9", 112.800, 59.940],
  ["M9", 112.800, 63.940],
  ["M9", 112.800, 67.940],
  ["M9", 118.800, 51.940],
  ["M9", 118.800, 55.940],
  ["M9", 118.800, 59.940],
  ["M9", 118.800, 63.940],
  ["M9", 118.800, 67.940],
  ["M9", 124.800, 51.940],
  ["M9", 124.800, 55.940],
  ["M9", 124.800, 59.940],
  ["M9", 124.800, 63.940],
  ["M9", 124.800, 67.940],
  ["M9", 112.800, 105.940],
  ["M9", 112.800, 109.940],
  ["M9", 112.800, 113.940],
  ["M9", 112.800, 117.940],
  ["M9", 112.800, 121.940],
  ["M9", 118.800, 105.940],
  ["M9", 118.800, 109.940],
  ["M9", 118.800, 113.940],
  ["M9", 118.800, 117.940],
  ["M9", 118.800, 121.940],
  ["M9", 124.800, 105.940],
  ["M9", 124.800, 109.940],
  ["M9", 124.800, 113.940],
  ["M9", 124.800, 117.940],
  ["M9", 124.800, 121.940],
  ["M9", 112.800, 159.940],
  ["M9", 112.800, 163.940],
  ["M9", 112.800, 167.940],
  ["M9", 112.800, 171.940],
  ["M9", 112.800, 175.940],
  ["M9", 118.800, 159.940],
  ["M9", 118.800, 163.940],
  ["M9", 118.800, 167.940],
  ["M9", 118.800, 171.940],
  ["M9", 118.800, 175.940],
  ["M9", 124.800, 159.940],
  ["M9", 124.800, 163.940],
  ["M9", 124.800, 167.940],
  ["M9", 124.800, 171.940],
  ["M9", 124.800, 175.940],
  ["M9", 112.800, 213.940],
  ["M9", 112.800, 217.940],
  ["M9", 112.800, 221.940],
  ["M9", 112.800, 225.940],
  ["M9", 112.800, 229.940],
  ["M9", 118.800, 213.940],
  ["M9", 118.800, 217.940],
  ["M9", 118.800, 221.940],
  ["M9", 118.800, 225.940],
  ["M9", 118.800, 229.940],
  ["M9", 124.800, 213.940],
  ["M9", 124.800, 217.940],
  ["M9", 124.800, 221.940],
  ["M9", 124.800, 225.940],
  ["M9", 124.800, 229.940],
  ["M9", 112.800, 267.940],
  ["M9", 112.800, 271.940],
  ["M9", 112.800, 275.940],
  ["M9", 112.800, 279.940],
  ["M9", 112.800, 283.940],
  ["M9", 118.800, 267.940],
  ["M9", 118.800, 271.940],
  ["M9", 118.800, 275.940],
  ["M9", 118.800, 279.940],
  ["M9", 118.800, 283.940],
  ["M9", 124.800, 267.940],
  ["M9", 124.800, 271.940],
  ["M9", 124.800, 275.940],
  ["M9", 124.800, 279.940],
  ["M9", 124.800, 283.940],
  ["M9", 166.800, 51.940],
  ["M9", 166.800, 55.940],
  ["M9", 166.800, 59.940],
  ["M9", 166.800, 63.940],
  ["M9", 166.800, 67.940],
  ["M9", 172.800, 51.940],
  ["M9", 172.800, 55.940],
  ["M9", 172.800, 59.940],
  ["M9", 172.800, 63.940],
  ["M9", 172.800, 67.940],
  ["M9", 178.800, 51.940],
  ["M9", 178.800, 55.940],
  ["M9", 178.800, 59.940],
  ["M9", 178.800, 63.940],
  ["M9", 178.800, 67.940],
  ["M9", 166.800, 105.940],
  ["M9", 166.800, 109.940],
  ["M9", 166.800, 113.940],
  ["M9", 166.800, 117.940],
  ["M9", 166.800, 121.940],
  ["M9", 172.800, 105.940],
  ["M9", 172.800, 109.940],
  ["M9", 172.800, 113.940],
  ["M9", 172.800, 117.940],
  ["M9", 172.800, 121.940],
  ["M9", 178.800, 105.940],
  ["M9", 178.800, 109.940],
  ["M9", 178.800, 113.940],
  ["M9", 178.800, 117.940],
  ["M9", 178.800, 121.940],
  ["M9", 166.800, 159.940],
  ["M9", 166.800, 163.940],
  ["M9", 166.800, 167.940],
  ["M9", 166.800, 171.940],
  ["M9", 166.800, 175.940],
  ["M9", 172.800, 159.940],
  ["M9", 172.800, 163.940],
  ["M9", 172.800, 167.940],
  ["M9", 172.800, 171.940],
  ["M9", 172.800, 175.940],
  ["M9", 178.800, 159.940],
  ["M9", 178.800, 163.940],
  ["M9", 178.800, 167.940],
  ["M9", 178.800, 171.940],
  ["M9", 178.800, 175.940],
  ["M9", 166.800, 213.940],
  ["M9", 166.800, 217.940],
  ["M9", 166.800, 221.940],
  ["M9", 166.800, 225.940],
  ["M9", 166.800, 229.940],
  ["M9", 172.800, 213.940],
  ["M9", 172.800, 217.940],
  ["M9", 172.800, 221.940],
  ["M9", 172.800, 225.940],
  ["M9", 172.800, 229.940],
  ["M9", 178.800, 213.940],
  ["M9", 178.800, 217.940],
  ["M9", 178.800, 221.940],
  ["M9", 178.800, 225.940],
  ["M9", 178.800, 229.940],
  ["M9", 166.800, 267.940],
  ["M9", 166.800, 271.940],
  ["M9", 166.800, 275.940],
  ["M9", 166.800, 279.940],
  ["M9", 166.800, 283.940],
  ["M9", 172.800, 267.940],
  ["M9", 172.800, 271.940],
  ["M9", 172.800, 275.940],
  ["M9", 172.800, 279.940],
  ["M9", 172.800, 283.940],
  ["M9", 178.800, 267.940],
  ["M9", 178.800, 271.940],
  ["M9", 178.800, 275.940],
  ["M9", 178.800, 279.940],
  ["M9", 178.800, 283.940],
  ["M9", 220.800, 51.940],
  ["M9", 220.800, 55.940],
  ["M9", 220.800, 59.940],
  ["M9", 220.800, 63.940],
  ["M9", 220.800, 67.940],
  ["M9", 226.800, 51.940],
  ["M9", 226.800, 55.940],
  ["M9", 226.800, 59.940],
  ["M9", 226.800, 63.940],
  ["M9", 226.800, 67.940],
  ["M9", 232.800, 51.940],
  ["M9", 232.800, 55.940],
  ["M9", 232.800, 59.940],
  ["M9", 232.800, 63.940],
  ["M9", 232.800, 67.940],
  ["M9", 220.800, 105.940],
  ["M9", 220.800, 109.940],
  ["M9", 220.800, 113.940],
  ["M9", 220.800, 117.940],
  ["M9", 220.800, 121.940],
  ["M9", 226.800, 105.940],
  ["M9", 226.800, 109.940],
  ["M9", 226.800, 113.940],
  ["M9", 226.800, 117.940],
  ["M9", 226.800, 121.940],
  ["M9", 232.800, 105.940],
  ["M9", 232.800, 109.940],
  ["M9", 232.800, 113.940],
  ["M9", 232.800, 117.940],
  ["M9", 232.800, 121.940],
  ["M9", 220.800, 159.940],
  ["M9", 220.800, 163.940],
  ["M9", 220.800, 167.940],
  ["M9", 220.800, 171.940],
  ["M9", 220.800, 175.940],
  ["M9", 226.800, 159.940],
  ["M9", 226.800, 163.940],
  ["M9", 226.800, 167.940],
  ["M9", 226.800, 171.940],
  ["M9", 226.800, 175.940],
  ["M9", 232.800, 159.940],
  ["M9", 232.800, 163.940],
  ["M9", 232.800, 167.940],
  ["M9", 232.800, 171.940],
  ["M9", 232.800, 175.940],
  ["M9", 220.800, 213.940],
  ["M9", 220.800, 217.940],
  ["M9", 220.800, 221.940],
  ["M9", 220.800, 225.940],
  ["M9", 220.800, 229.940],
  ["M9", 226.800, 213.940],
  ["M9", 226.800, 217.940],
  ["M9", 226.800, 221.940],
  ["M9", 226.800, 225.940],
  ["M9", 226.800, 229.940],
  ["M9", 232.800, 213.940],
  ["M9", 232.800, 217.940],
  ["M9", 232.800, 221.940],
  ["M9", 232.800, 225.940],
  ["M9", 232.800, 229.940],
  ["M9", 220.800, 267.940],
  ["M9", 220.800, 271.940],
  ["M9", 220.800, 275.940],
  ["M9", 220.800, 279.940],
  ["M9", 220.800, 283.940],
  ["M9", 226.800, 267.940],
  ["M9", 226.800, 271.940],
  ["M9", 226.800, 275.940],
  ["M9", 226.800, 279.940],
  ["M9", 226.800, 283.940],
  ["M9", 232.800, 267.940],
  ["M9", 232.800, 271.940],
  ["M9", 232.800, 275.940],
  ["M9", 232.800, 279.940],
  ["M9", 232.800, 283.940],
  ["M9", 274.800, 51.940],
  ["M9", 274.800, 55.940],
  ["M9", 274.800, 59.940],
  ["M9", 274.800, 63.940],
  ["M9", 274.800, 67.940],
  ["M9", 280.800, 51.940],
  ["M9", 280.800, 55.940],
  ["M9", 280.800, 59.940],
  ["M9", 280.800, 63.940],
  ["M9", 280.800, 67.940],
  ["M9", 286.800, 51.940],
  ["M9", 286.800, 55.940],
  ["M9", 286.800, 59.940],
  ["M9", 286.800, 63.940],
  ["M9", 286.800, 67.940],
  ["M9", 274.800, 105.940],
  ["M9", 274.800, 109.940],
  ["M9", 274.800, 113.940],
  ["M9", 274.800, 117.940],
  ["M9", 274.800, 121.940],
  ["M9", 280.800, 105.940],
  ["M9", 280.800, 109.940],
  ["M9", 280.800, 113.940],
  ["M9", 280.800, 117.940],
  ["M9", 280.800, 121.940],
  ["M9", 286.800, 105.940],
  ["M9", 286.800, 109.940],
  ["M9", 286.800, 113.940],
  ["M9", 286.800, 117.940],
  ["M9", 286.800, 121.940],
  ["M9", 274.800, 159.940],
  ["M9", 274.800, 163.940],
  ["M9", 274.800, 167.940],
  ["M9", 274.800, 171.940],
  ["M9", 274.800, 175.940],
  ["M9", 280.800, 159.940],
  ["M9", 280.800, 163.940],
  ["M9", 280.800, 167.940],
  ["M9", 280.800, 171.940],
  ["M9", 280.800, 175.940],
  ["M9", 286.800, 159.940],
  ["M9", 286.800, 163.940],
  ["M9", 286.800, 167.940],
  ["M9", 286.800, 171.940],
  ["M9", 286.800, 175.940],
  ["M9", 274.800, 213.940],
  ["M9", 274.800, 217.940],
  ["M9", 274.800, 221.940],
  ["M9", 274.800, 225.940],
  ["M9", 274.800, 229.940],
  ["M9", 280.800, 213.940],
  ["M9", 280.800, 217.940],
  ["M9", 280.800, 221.940],
  ["M9", 280.800, 225.940],
  ["M9", 280.800, 229.940],
  ["M9", 286.800, 213.940],
  ["M9", 286.800, 217.940],
  ["M9", 286.800, 221.940],
  ["M9", 286.800, 225.940],
  ["M9", 286.800, 229.940],
  ["M9", 274.800, 267.940],
  ["M9", 274.800, 271.940],
  ["M9", 274.800, 275.940],
  ["M9", 274.800, 279.940],
  ["M9", 274.800, 283.940],
  ["M9", 280.800, 267.940],
  ["M9", 280.800, 271.940],
  ["M9", 280.800, 275.940],
  ["M9", 280.800, 279.940],
  ["M9", 280.800, 283.940],
  ["M9", 286.800, 267.940],
  ["M9", 286.800, 271.940],
  ["M9", 286.800, 275.940],
  ["M9", 286.800, 279.940],
  ["M9", 286.800, 283.940],
  ["M9", 328.800, 51.940],
  ["M9", 328.800, 55.940],
  ["M9", 328.800, 59.940],
  ["M9", 328.800, 63.940],
  ["M9", 328.800, 67.940],
  ["M9", 334.800, 51.940],
  ["M9", 334.800, 55.940],
  ["M9", 334.800, 59.940],
  ["M9", 334.800, 63.940],
  ["M9", 334.800, 67.940],
  ["M9", 340.800, 51.940],
  ["M9", 340.800, 55.940],
  ["M9", 340.800, 59.940],
  ["M9", 340.800, 63.940],
  ["M9", 340.800, 67.940],
  ["M9", 328.800, 105.940],
  ["M9", 328.800, 109.940],
  ["M9", 328.800, 113.940],
  ["M9", 328.800, 117.940],
  ["M9", 328.800, 121.940],
  ["M9", 334.800, 105.940],
  ["M9", 334.800, 109.940],
  ["M9", 334.800, 113.940],
  ["M9", 334.800, 117.940],
  ["M9", 334.800, 121.940],
  ["M9", 340.800, 105.940],
  ["M9", 340.800, 109.940],
  ["M9", 340.800, 113.940],
  ["M9", 340.800, 117.940],
  ["M9", 340.800, 121.940],
  ["M9", 328.800, 159.940],
  ["M9", 328.800, 163.940],
  ["M9", 328.800, 167.940],
  ["M9", 328.800, 171.940],
  ["M9", 328.800, 175.940],
  ["M9", 334.800, 159.940],
  ["M9", 334.800, 163.940],
  ["M9", 334.800, 167.940],
  ["M9", 334.800, 171.940],
  ["M9", 334.800, 175.940],
  ["M9", 340.800, 159.940],
  ["M9", 340.800, 163.940],
  ["M9", 340.800, 167.940],
  ["M9", 340.800, 171.940],
  ["M9", 340.800, 175.940],
  ["M9", 328.800, 213.940],
  ["M9", 328.800, 217.940],
  ["M9", 328.800, 221.940],
  ["M9", 328.800, 225.940],
  ["M9", 328.800, 229.940],
  ["M9", 334.800, 213.940],
  ["M9", 334.800, 217.940],
  ["M9", 334.800, 221.940],
  ["M9", 334.800, 225.940],
  ["M9", 334.800, 229.940],
  ["M9", 340.800, 213.940],
  ["M9", 340.800, 217.940],
  ["M9", 340.800, 221.940],
  ["M9", 340.800, 225.940],
  ["M9", 340.800, 229.940],
  ["M9", 328.800, 267.940],
  ["M9", 328.800, 271.940],
  ["M9", 328.800, 275.940],
  ["M9", 328.800, 279.940],
  ["M9", 328.800, 283.940],
  ["M9", 334.800, 267.940],
  ["M9", 334.800, 271.940],
  ["M9", 334.800, 275.940],
  ["M9", 334.800, 279.940],
  ["M9", 334.800, 283.940],
  ["M9", 340.800, 267.940],
  ["M9", 340.800, 271.940],
  ["M9", 340.800, 275.940],
  ["M9", 340.800, 279.940],
  ["M9", 340.800, 283.940]
]
sources.VSS = [
  ["M9", 31.800, 24.940],
  ["M9", 31.800, 28.940],
  ["M9", 31.800, 32.940],
  ["M9", 31.800, 36.940],
  ["M9", 31.800, 40.940],
  ["M9", 37.800, 24.940],
  ["M9", 37.800, 28.940],
  ["M9", 37.800, 32.940],
  ["M9", 37.800, 36.940],
  ["M9", 37.800, 40.940],
  ["M9", 43.800, 24.940],
  ["M9", 43.800, 28.940],
  ["M9", 43.800, 32.940],
  ["M9", 43.800, 36.940],
  ["M9", 43.800, 40.940],
  ["M9", 31.800, 78.940],
  ["M9", 31.800, 82.940],
  ["M9", 31.800, 86.940],
  ["M9", 31.800, 90.940],
  ["M9", 31.800, 94.940],
  ["M9", 37.800, 78.940],
  ["M9", 37.800, 82.940],
  ["M9", 37.800, 86.940],
  ["M9", 37.800, 90.940],
  ["M9", 37.800, 94.940],
  ["M9", 43.800, 78.940],
  ["M9", 43.800, 82.940],
  ["M9", 43.800, 86.940],
  ["M9", 43.800, 90.940],
  ["M9", 43.800, 94.940],
  ["M9", 31.800, 132.940],
  ["M9", 31.800, 136.940],
  ["M9", 31.800, 140.940],
  ["M9", 31.800, 144.940],
  ["M9", 31.800, 148.940],
  ["M9", 37.800, 132.940],
  ["M9", 37.800, 136.940],
  ["M9", 37.800, 140.940],
  ["M9", 37.800, 144.940],
  ["M9", 37.800, 148.940],
  ["M9", 43.800, 132.940],
  ["M9", 43.800, 136.940],
  ["M9", 43.800, 140.940],
  ["M9", 43.800, 144.940],
  ["M9", 43.800, 148.940],
  ["M9", 31.800, 186.940],
  ["M9", 31.800, 190.940],
  ["M9", 31.800, 194.940],
  ["M9", 31.800, 198.940],
  ["M9", 31.800, 202.940],
  ["M9", 37.800, 186.940],
  ["M9", 37.800, 190.940],
  ["M9", 37.800, 194.940],
  ["M9", 37.800, 198.940],
  ["M9", 37.800, 202.940],
  ["M9", 43.800, 186.940],
  ["M9", 43.800, 190.940],
  ["M9", 43.800, 194.940],
  ["M9", 43.800, 198.940],
  ["M9", 43.800, 202.940],
  ["M9", 31.800, 240.940],
  ["M9", 31.800, 244.940],
  ["M9", 31.800, 248.940],
  ["M9", 31.800, 252.940],
  ["M9", 31.800, 256.940],
  ["M9", 37.800, 240.940],
  ["M9", 37.800, 244.940],
  ["M9", 37.800, 248.940],
  ["M9", 37.800, 252.940],
  ["M9", 37.800, 256.940],
  ["M9", 43.800, 240.940],
  ["M9", 43.800, 244.940],
  ["M9", 43.800, 248.940],
  ["M9", 43.800, 252.940],
  ["M9", 43.800, 256.940],
  ["M9", 31.800, 294.940],
  ["M9", 31.800, 298.940],
  ["M9", 31.800, 302.940],
  ["M9", 31.800, 306.940],
  ["M9", 31.800, 310.940],
  ["M9", 37.800, 294.940],
  ["M9", 37.800, 298.940],
  ["M9", 37.800, 302.940],
  ["M9", 37.800, 306.940],
  ["M9", 37.800, 310.940],
  ["M9", 43.800, 294.940],
  ["M9", 43.800, 298.940],
  ["M9", 43.800, 302.940],
  ["M9", 43.800, 306.940],
  ["M9", 43.800, 310.940],
  ["M9", 85.800, 24.940],
  ["M9", 85.800, 28.940],
  ["M9", 85.800, 32.940],
  ["M9", 85.800, 36.940],
  ["M9", 85.800, 40.940],
  ["M9", 91.800, 24.940],
  ["M9", 91.800, 28.940],
  ["M9", 91.800, 32.940],
  ["M9", 91.800, 36.940],
  ["M9", 91.800, 40.940],
  ["M9", 97.800, 24.940],
  ["M9", 97.800, 28.940],
  ["M9", 97.800, 32.940],
  ["M9", 97.800, 36.940],
  ["M9", 97.800, 40.940],
  ["M9", 85.800, 78.940],
  ["M9", 85.800, 82.940],
  ["M9", 85.800, 86.940],
  ["M9", 85.800, 90.940],
  ["M9", 85.800, 94.940],
  ["M9", 91.800, 78.940],
  ["M9", 91.800, 82.940],
  ["M9", 91.800, 86.940],
  ["M9", 91.800, 90.940],
  ["M9", 91.800, 94.940],
  ["M9", 97.800, 78.940],
  ["M9", 97.800, 82.940],
  ["M9", 97.800, 86.940],
  ["M9", 97.800, 90.940],
  ["M9", 97.800, 94.940],
  ["M9", 85.800, 132.940],
  ["M9", 85.800, 136.940],
  ["M9", 85.800, 140.940],
  ["M9", 85.800, 144.940],
  ["M9", 85.800, 148.940],
  ["M9", 91.800, 132.940],
  ["M9", 91.800, 136.940],
  ["M9", 91.800, 140.940],
  ["M9", 91.800, 144.940],
  ["M9", 91.800, 148.940],
  ["M9", 97.800, 132.940],
  ["M9", 97.800, 136.940],
  ["M9", 97.800, 140.940],
  ["M9", 97.800, 144.940],
  ["M9", 97.800, 148.940],
  ["M9", 85.800, 186.940],
  ["M9", 85.800, 190.940],
  ["M9", 85.800, 194.940],
  ["M9", 85.800, 198.940],
  ["M9", 85.800, 202.940],
  ["M9", 91.800, 186.940],
  ["M9", 91.800, 190.940],
  ["M9", 91.800, 194.940],
  ["M9", 91.800, 198.940],
  ["M9", 91.800, 202.940],
  ["M9", 97.800, 186.940],
  ["M9", 97.800, 190.940],
  ["M9", 97.800, 194.940],
  ["M9", 97.800, 198.940],
  ["M9", 97.800, 202.940],
  ["M9", 85.800, 240.940],
  ["M9", 85.800, 244.940],
  ["M9", 85.800, 248.940],
  ["M9", 85.800, 252.940],
  ["M9", 85.800, 256.940],
  ["M9", 91.800, 240.940],
  ["M9", 91.800, 244.940],
  ["M9", 91.800, 248.940],
  ["M9", 91.800, 252.940],
  ["M9", 91.800, 256.940],
  ["M9", 97.800, 240.940],
  ["M9", 97.800, 244.940],
  ["M9", 97.800, 248.940],
  ["M9", 97.800, 252.940],
  ["M9", 97.800, 256.940],
  ["M9", 85.800, 294.940],
  ["M9", 85.800, 298.940],
  ["M9", 85.800, 302.940],
  ["M9", 85.800, 306.940],
  ["M9", 85.800, 310.940],
  ["M9", 91.800, 294.940],
  ["M9", 91.800, 298.940],
  ["M9", 91.800, 302.940],
  ["M9", 91.800, 306.940],
  ["M9", 91.800, 310.940],
  ["M9", 97.800, 294.940],
  ["M9", 97.800, 298.940],
  ["M9", 97.800, 302.940],
  ["M9", 97.800, 306.940],
  ["M9", 97.800, 310.940],
  ["M9", 139.800, 24.940],
  ["M9", 139.800, 28.940],
  ["M9", 139.800, 32.940],
  ["M9", 139.800, 36.940],
  ["M9", 139.800, 40.940],
  ["M9", 145.800, 24.940],
  ["M9", 145.800, 28.940],
  ["M9", 145.800, 32.940],
  ["M9", 145.800, 36.940],
  ["M9", 145.800, 40.940],
  ["M9", 151.800, 24.940],
  ["M9", 151.800, 28.940],
  ["M9", 151.800, 32.940],
  ["M9", 151.800, 36.940],
  ["M9", 151.800, 40.940],
  ["M9", 139.800, 78.940],
  ["M9", 139.800, 82.940],
  ["M9", 139.800, 86.940],
  ["M9", 139.800, 90.940],
  ["M9", 139.800, 94.940],
  ["M9", 145.800, 78.940],
  ["M9", 145.800, 82.940],
  ["M9", 145.800, 86.940],
  ["M9", 145.800, 90.940],
  ["M9", 145.800, 94.940],
  ["M9", 151.800, 78.940],
  ["M9", 151.800, 82.940],
  ["M9", 151.800, 86.940],
  ["M9", 151.800, 90.940],
  ["M9", 151.800, 94.940],
  ["M9", 139.800, 132.940],
  ["M9", 139.800, 136.940],
  ["M9", 139.800, 140.940],
  ["M9", 139.800, 144.940],
  ["M9", 139.800, 148.940],
  ["M9", 145.800, 132.940],
  ["M9", 145.800, 136.940],
  ["M9", 145.800, 140.940],
  ["M9", 145.800, 144.940],
  ["M9", 145.800, 148.940],
  ["M9", 151.800, 132.940],
  ["M9", 151.800, 136.940],
  ["M9", 151.800, 140.940],
  ["M9", 151.800, 144.940],
  ["M9", 151.800, 148.940],
  ["M9", 139.800, 186.940],
  ["M9", 139.800, 190.940],
  ["M9", 139.800, 194.940],
  ["M9", 139.800, 198.940],
  ["M9", 139.800, 202.940],
  ["M9", 145.800, 186.940],
  ["M9", 145.800, 190.940],
  ["M9", 145.800, 194.940],
  ["M9", 145.800, 198.940],
  ["M9", 145.800, 202.940],
  ["M9", 151.800, 186.940],
  ["M9", 151.800, 190.940],
  ["M9", 151.800, 194.940],
  ["M9", 151.800, 198.940],
  ["M9", 151.800, 202.940],
  ["M9", 139.800, 240.940],
  ["M9", 139.800, 244.940],
  ["M9", 139.800, 248.940],
  ["M9", 139.800, 252.940],
  ["M9", 139.800, 256.940],
  ["M9", 145.800, 240.940],
  ["M9", 145.800, 244.940],
  ["M9", 145.800, 248.940],
  ["M9", 145.800, 252.940],
  ["M9", 145.800, 256.940],
  ["M9", 151.800, 240.940],
  ["M9", 151.800, 244.940],
  ["M9", 151.800, 248.940],
  ["M9", 151.800, 252.940],
  ["M9", 151.800, 256.940],
  ["M9", 139.800, 294.940],
  ["M9", 139.800, 298.940],
  ["M9", 139.800, 302.940],
  ["M9", 139.800, 306.940],
  ["M9", 139.800, 310.940],
  ["M9", 145.800, 294.940],
  ["M9", 145.800, 298.940],
  ["M9", 145.800, 302.940],
  ["M9", 145.800, 306.940],
  ["M9", 145.800, 310.940],
  ["M9", 151.800, 294.940],
  ["M9", 151.800, 298.940],
  ["M9", 151.800, 302.940],
  ["M9", 151.800, 306.940],
  ["M9", 151.800, 310.940],
  ["M9", 193.800, 24.940],
  ["M9", 193.800, 28.940],
  ["M9", 193.800, 32.940],
  ["M9", 193.800, 36.940],
  ["M9", 193.800, 40.940],
  ["M9", 199.800, 24.940],
  ["M9", 199.800, 28.940],
  ["M9", 199.800, 32.940],
  ["M9", 199.800, 36.940],
  ["M9", 199.800, 40.940],
  ["M9", 205.800, 24.940],
  ["M9", 205.800, 28.940],
  ["M9", 205.800, 32.940],
  ["M9", 205.800, 36.940],
  ["M9", 205.800, 40.940],
  ["M9", 193.800, 78.940],
  ["M9", 193.800, 82.940],
  ["M9", 193.800, 86.940],
  ["M9", 193.800, 90.940],
  ["M9", 193.800, 94.940],
  ["M9", 199.800, 78.940],
  ["M9", 199.800, 82.940],
  ["M9", 199.800, 86.940],
  ["M9", 199.800, 90.940],
  ["M9", 199.800, 94.940],
  ["M9", 205.800, 78.940],
  ["M9", 205.800, 82.940],
  ["M9", 205.800, 86.940],
  ["M9", 205.800, 90.940],
  ["M9", 205.800, 94.940],
  ["M9", 193.800, 132.940],
  ["M9", 193.800, 136.940],
  ["M9", 193.800, 140.940],
  ["M9", 193.800, 144.940],
  ["M9", 193.800, 148.940],
  ["M9", 199.800, 132.940],
  ["M9", 199.800, 136.940],
  ["M9", 199.800, 140.940],
  ["M9", 199.800, 144.940],
  ["M9", 199.800, 148.940],
  ["M9", 205.800, 132.940],
  ["M9", 205.800, 136.940],
  ["M9", 205.800, 140.940],
  ["M9", 205.800, 144.940],
  ["M9", 205.800, 148.940],
  ["M9", 193.800, 186.940],
  ["M9", 193.800, 190.940],
  ["M9", 193.800, 194.940],
  ["M9", 193.800, 198.940],
  ["M9", 193.800, 202.940],
  ["M9", 199.800, 186.940],
  ["M9", 199.800, 190.940],
  ["M9", 199.800, 194.940],
  ["M9", 199.800, 198.940],
  ["M9", 199.800, 202.940],
  ["M9", 205.800, 186.940],
  ["M9", 205.800, 190.940],
  ["M9", 205.800, 194.940],
  ["M9", 205.800, 198.940],
  ["M9", 205.800, 202.940],
  ["M9", 193.800, 240.940],
  ["M9", 193.800, 244.940],
  ["M9", 193.800, 248.940],
  ["M9", 193.800, 252.940],
  ["M9", 193.800, 256.940],
  ["M9", 199.800, 240.940],
  ["M9", 199.800, 244.940],
  ["M9", 199.800, 248.940],
  ["M9", 199.800, 252.940],
  ["M9", 199.800, 256.940],
  ["M9", 205.800, 240.940],
  ["M9", 205.800, 244.940],
  ["M9", 205.800, 248.940],
  ["M9", 205.800, 252.940],
  ["M9", 205.800, 256.940],
  ["M9", 193.800, 294.940],
  ["M9", 193.800, 298.940],
  ["M9", 193.800, 302.940],
  ["M9", 193.800, 306.940],
  ["M9", 193.800, 310.940],
  ["M9", 199.800, 294.940],
  ["M9", 199.800, 298.940],
  ["M9", 199.800, 302.940],
  ["M9", 199.800, 306.940],
  ["M9", 199.800, 310.940],
  ["M9", 205.800, 294.940],
  ["M9", 205.800, 298.940],
  ["M9", 205.800, 302.940],
  ["M9", 205.800, 306.940],
  ["M9", 205.800, 310.940],
  ["M9", 247.800, 24.940],
  ["M9", 247.800, 28.940],
  ["M9", 247.800, 32.940],
  ["M9", 247.800, 36.940],
  ["M9", 247.800, 40.940],
  ["M9", 253.800, 24.940],
  ["M9", 253.800, 28.940],
  ["M9", 253.800, 32.940],
  ["M9", 253.800, 36.940],
  ["M9", 253.800, 40.940],
  ["M9", 259.800, 24.940],
  ["M9", 259.800, 28.940],
  ["M9", 259.800, 32.940],
  ["M9", 259.800, 36.940],
  ["M9", 259.800, 40.940],
  ["M9", 247.800, 78.940],
  ["M9", 247.800, 82.940],
  ["M9", 247.800, 86.940],
  ["M9", 247.800, 90.940],
  ["M9", 247.800, 94.940],
  ["M9", 253.800, 78.940],
  ["M9", 253.800, 82.940],
  ["M9", 253.800, 86.940],
  ["M9", 253.800, 90.940],
  ["M9", 253.800, 94.940],
  ["M9", 259.800, 78.940],
  ["M9", 259.800, 82.940],
  ["M9", 259.800, 86.940],
  ["M9", 259.800, 90.940],
  ["M9", 259.800, 94.940],
  ["M9", 247.800, 132.940],
  ["M9", 247.800, 136.940],
  ["M9", 247.800, 140.940],
  ["M9", 247.800, 144.940],
  ["M9", 247.800, 148.940],
  ["M9", 253.800, 132.940],
  ["M9", 253.800, 136.940],
  ["M9", 253.800, 140.940],
  ["M9", 253.800, 144.940],
  ["M9", 253.800, 148.940],
  ["M9", 259.800, 132.940],
  ["M9", 259.800, 136.940],
  ["M9", 259.800, 140.940],
  ["M9", 259.800, 144.940],
  ["M9", 259.800, 148.940],
  ["M9", 247.800, 186.940],
  ["M9", 247.800, 190.940],
  ["M9", 247.800, 194.940],
  ["M9", 247.800, 198.940],
  ["M9", 247.800, 202.940],
  ["M9", 253.800, 186.940],
  ["M9", 253.800, 190.940],
  ["M9", 253.800, 194.940],
  ["M9", 253.800, 198.940],
  ["M9", 253.800, 202.940],
  ["M9", 259.800, 186.940],
  ["M9", 259.800, 190.940],
  ["M9", 259.800, 194.940],
  ["M9", 259.800, 198.940],
  ["M9", 259.800, 202.940],
  ["M9", 247.800, 240.940],
  ["M9", 247.800, 244.940],
  ["M9", 247.800, 248.940],
  ["M9", 247.800, 252.940],
  ["M9", 247.800, 256.940],
  ["M9", 253.800, 240.940],
  ["M9", 253.800, 244.940],
  ["M9", 253.800, 248.940],
  ["M9", 253.800, 252.940],
  ["M9", 253.800, 256.940],
  ["M9", 259.800, 240.940],
  ["M9", 259.800, 244.940],
  ["M9", 259.800, 248.940],
  ["M9", 259.800, 252.940],
  ["M9", 259.800, 256.940],
  ["M9", 247.800, 294.940],
  ["M9", 247.800, 298.940],
  ["M9", 247.800, 302.940],
  ["M9", 247.800, 306.940],
  ["M9", 247.800, 310.940],
  ["M9", 253.800, 294.940],
  ["M9", 253.800, 298.940],
  ["M9", 253.800, 302.940],
  ["M9", 253.800, 306.940],
  ["M9", 253.800, 310.940],
  ["M9", 259.800, 294.940],
  ["M9", 259.800, 298.940],
  ["M9", 259.800, 302.940],
  ["M9", 259.800, 306.940],
  ["M9", 259.800, 310.940],
  ["M9", 301.800, 24.940],
  ["M9", 301.800, 28.940],
  ["M9", 301.800, 32.940],
  ["M9", 301.800, 36.940],
  ["M9", 301.800, 40.940],
  ["M9", 307.800, 24.940],
  ["M9", 307.800, 28.940],
  ["M9", 307.800, 32.940],
  ["M9", 307.800, 36.940],
  ["M9", 307.800, 40.940],
  ["M9", 313.800, 24.940],
  ["M9", 313.800, 28.940],
  ["M9", 313.800, 32.940],
  ["M9", 313.800, 36.940],
  ["M9", 313.800, 40.940],
  ["M9", 301.800, 78.940],
  ["M9", 301.800, 82.940],
  ["M9", 301.800, 86.940],
  ["M9", 301.800, 90.940],
  ["M9", 301.800, 94.940],
  ["M9", 307.800, 78.940],
  ["M9", 307.800, 82.940],
  ["M9", 307.800, 86.940],
  ["M9", 307.800, 90.940],
  ["M9", 307.800, 94.940],
  ["M9", 313.800, 78.940],
  ["M9", 313.800, 82.940],
  ["M9", 313.800, 86.940],
  ["M9", 313.800, 90.940],
  ["M9", 313.800, 94.940],
  ["M9", 301.800, 132.940],
  ["M9", 301.800, 136.940],
  ["M9", 301.800, 140.940],
  ["M9", 301.800, 144.940],
  ["M9", 301.800, 148.940],
  ["M9", 307.800, 132.940],
  ["M9", 307.800, 136.940],
  ["M9", 307.800, 140.940],
  ["M9", 307.800, 144.940],
  ["M9", 307.800, 148.940],
  ["M9", 313.800, 132.940],
  ["M9", 313.800, 136.940],
  ["M9", 313.800, 140.940],
  ["M9", 313.800, 144.940],
  ["M9", 313.800, 148.940],
  ["M9", 301.800, 186.940],
  ["M9", 301.800, 190.940],
  ["M9", 301.800, 194.940],
  ["M9", 301.800, 198.940],
  ["M9", 301.800, 202.940],
  ["M9", 307.800, 186.940],
  ["M9", 307.800, 190.940],
  ["M9", 307.800, 194.940],
  ["M9", 307.800, 198.940],
  ["M9", 307.800, 202.940],
  ["M9", 313.800, 186.940],
  ["M9", 313.800, 190.940],
  ["M9", 313.800, 194.940],
  ["M9", 313.800, 198.940],
  ["M9", 313.800, 202.940],
  ["M9", 301.800, 240.940],
  ["M9", 301.800, 244.940],
  ["M9", 301.800, 248.940],
  ["M9", 301.800, 252.940],
  ["M9", 301.800, 256.940],
  ["M9", 307.800, 240.940],
  ["M9", 307.800, 244.940],
  ["M9", 307.800, 248.940],
  ["M9", 307.800, 252.940],
  ["M9", 307.800, 256.940],
  ["M9", 313.800, 240.940],
  ["M9", 313.800, 244.940],
  ["M9", 313.800, 248.940],
  ["M9", 313.800, 252.940],
  ["M9", 313.800, 256.940],
  ["M9", 301.800, 294.940],
  ["M9", 301.800, 298.940],
  ["M9", 301.800, 302.940],
  ["M9", 301.800, 306.940],
  ["M9", 301.800, 310.940],
  ["M9", 307.800, 294.940],
  ["M9", 307.800, 298.940],
  ["M9", 307.800, 302.940],
  ["M9", 307.800, 306.940],
  ["M9", 307.800, 310.940],
  ["M9", 313.800, 294.940],
  ["M9", 313.800, 298.940],
  ["M9", 313.800, 302.940],
  ["M9", 313.800, 306.940],
  ["M9", 313.800, 310.940]
]
