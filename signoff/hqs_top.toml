include = ["signoff/hqs_top.limits.toml", "signoff/hqs_top.power.toml"]
design = "design.json"

[files]
synth = "build/hqs_top/synth.v"
def = "build/hqs_top/final.def"
gds = "build/hqs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hqs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqs_top.shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "hqs_slice"
lef = "build/hqs_slice/views/hqs_slice.lef"
gds = "build/hqs_slice/final.gds"
lib = { slow = "build/hqs_slice/views/hqs_slice_slow.lib", typical = "build/hqs_slice/views/hqs_slice_typical.lib", fast = "build/hqs_slice/views/hqs_slice_fast.lib" }

# MEMORIES INSIDE THE SLICES
[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Scan ports carry no functional data, so in functional mode they keep a fifth of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.224]
output_ns = [0.0, 0.224]

# Shift mode runs at 100 MHz, and every port keeps half of that period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# POWER
# The workload's saturated window gives the activity.
[power]
workload = "test=workload"
from_ns = "saturated_from_ns"
to_ns = "saturated_to_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "the core reset pin is asynchronous and loads only the first stage of its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_rst_n"]
to = ["u_ahb_reset_sync.stages"]
modes = ["func"]
reason = "the AHB reset pin is asynchronous and loads only the first stage of its three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.request_write", "u_crossing.state_q"]
reason = "request and acknowledge of the four-phase handshake between the AHB slave and the core side, each a level from one flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr", "u_ahb.request_wdata"]
reason = "held by the AHB side from before its request rises until it sees the acknowledge; the core side uses them only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_data"]
reason = "held by the core side while its acknowledge is high; the AHB side loads it only once its synchronized acknowledge is high"
