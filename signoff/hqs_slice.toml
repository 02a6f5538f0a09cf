include = "signoff/hqs_slice.limits.toml"
design = "designs/hqs_slice.json"

[files]
synth = "build/hqs_slice/synth.v"
def = "build/hqs_slice/final.def"
gds = "build/hqs_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hqs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqs_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# SLICE PORT BUDGETS
# Both sides of every slice port are registered, so the spine and the slice share the period evenly.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5599]
output_ns = [0.0, 0.5599]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# GRANT COUNT
# The bench compares each GRANTS read with the grants that it saw the slice issue, and prints how many
# reads it compared. Its runs are fixed by seed, so the count is exact.
[[goal]]
figure = "bench_grants_checked"
min = 103
max = 103

# XOFF FORCE
# The bench prints how many force checks it made: reads of the register, grants held to the bound after a
# force or a release, and classes and slices left alone. Its runs are fixed by seed, so the count is exact.
[[goal]]
figure = "bench_force_checks"
min = 205
max = 205
