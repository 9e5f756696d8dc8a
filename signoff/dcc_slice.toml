# Phobos-DCC slice sign-off configuration
include = "signoff/dcc_slice.limits.toml"
design = "designs/dcc_slice.json"

[files]
synth = "build/dcc_slice/results/1_2_yosys.v"
odb = "build/dcc_slice/eco/results/6_final.odb"
gds = "build/dcc_slice/eco/results/6_final.gds"

# Modes: the constraints pick clocks and case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dcc_slice.sdc", "constraints/dcc_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_slice.sdc", "constraints/dcc_slice_scan.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The top's SRAMs, for the subsystem testbench that tests the slice in place
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.handshake_request"]
reason = "four-phase request of the ring node, from ring_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_acknowledge", "u_ring_node.ready_shown"]
reason = "acknowledge and core-ready level of the ring node, from clk into ring_clk"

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

# Slice port budgets in both modes: the plan's first estimates, with the RB
# ports and the response inputs rederived from flat timing of all four
# placements (the slice constraints give the figures)
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rb_rdata_ready"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rb_*"
input_ns = [0.01, 0.74]
output_ns = [0.0, 0.78]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "req_ready"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_ready"
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_*"
input_ns = [0.04, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 2.0]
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
