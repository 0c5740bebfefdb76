include = "signoff/rre_host.limits.toml"
design = "designs/rre_host.json"

[files]
synth = "build/host/synth/rre_host.v"
def = "build/host/final.def"
gds = "build/host/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_host.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_host.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after the first global placement"

# port budgets, from the top's: host ports keep the top's 400 ps, and the spine ports give the top
# 55% of the period for the register, wire and logic on its side
[[timing.port]]
name = "host_req_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "host_cpl_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# power over the sustained workload's measuring window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
