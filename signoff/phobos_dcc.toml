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
gds = "build/dcc_slice/results/6_final.gds"
lib = { slow = "build/phobos_dcc/views/dcc_slice_slow.lib", typical = "build/phobos_dcc/views/dcc_slice_typ.lib", fast = "build/phobos_dcc/views/dcc_slice_fast.lib" }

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
from = ["u_ring_node.core_acknowledge", "u_meta_cache.init_done"]
reason = "acknowledge and metadata-initialized level of the ring node, from clk into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
reason = "request payload, held while the request is up and captured after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_status", "u_ring_node.core_data"]
reason = "response payload, held while the acknowledge is up and captured after its synchronizer"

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
