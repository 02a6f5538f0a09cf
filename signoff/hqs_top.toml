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
reason = "the core reset pin is asynchronous and loads only the first stage of its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_rst_n"]
to = ["u_ahb_reset_sync.stages"]
reason = "the AHB reset pin is asynchronous and loads only the first stage of its three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_crossing.state_q"]
reason = "request and acknowledge of the four-phase handshake between the AHB slave and the core side, each a level from one flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_addr", "u_ahb.request_write", "u_ahb.request_wdata"]
reason = "address, direction and write data, held by the AHB side from before its request rises until it sees the acknowledge; the core side loads them only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_data"]
reason = "held by the core side while its acknowledge is high; the AHB side loads it only once its synchronized acknowledge is high"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = [
  "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]",
  "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "enq0_data[24]",
  "enq0_data[25]", "enq0_data[26]", "enq0_data[27]", "enq0_data[28]", "enq0_data[29]",
  "enq0_data[30]", "enq0_data[31]", "enq0_data[32]", "enq0_data[33]", "enq0_data[34]",
  "enq0_data[35]", "enq0_data[36]", "enq0_data[37]", "enq0_data[38]", "enq0_data[39]",
  "enq1_data[24]", "enq1_data[25]", "enq1_data[26]", "enq1_data[27]", "enq1_data[28]",
  "enq1_data[29]", "enq1_data[30]", "enq1_data[31]", "enq1_data[32]", "enq1_data[33]",
  "enq1_data[34]", "enq1_data[35]", "enq1_data[36]", "enq1_data[37]", "enq1_data[38]",
  "enq1_data[39]", "enq2_data[24]", "enq2_data[25]", "enq2_data[26]", "enq2_data[27]",
  "enq2_data[28]", "enq2_data[29]", "enq2_data[30]", "enq2_data[31]", "enq2_data[32]",
  "enq2_data[33]", "enq2_data[34]", "enq2_data[35]", "enq2_data[36]", "enq2_data[37]",
  "enq2_data[38]", "enq2_data[39]"
]
reason = "the block decodes only ahb_haddr[19:0], answers single and burst beats alike without HBURST or HPROT, tells only idle from active transfers by HTRANS[1], and ignores the reserved bits 39:24 of the enqueue message, as the interface specification defines"

# GRANT COUNT
# The bench checks each slice's GRANTS reads against its port's grants, within bounds under traffic and
# exactly once the ports are still, and prints how many reads it checked. Its runs are fixed by seed, so
# the count is exact.
[[goal]]
figure = "bench_grants_checked"
min = 244
max = 244

# XOFF FORCE
# The bench prints how many force checks it made across the eight slices. Its runs are fixed by seed, so
# the count is exact.
[[goal]]
figure = "bench_force_checks"
min = 674
max = 674
