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

# Synthesis stores the reorder buffer's per-bank memory error bits and the two status registers
# behind its read in another encoding, which the register comparison cannot pair. The placed
# netlist is proved equal to the RTL at its outputs, with registers free, by make equiv-host.
[[retimed]]
registers = ["u_rob.u_status.memory_error*", "u_rob.kept_status*", "u_rob.beat_status*"]
reason = "synthesis recodes the reorder buffer's completion status registers; the placed netlist is proved equal to the RTL with registers free"

# port budgets, from the top's: host ports take 600 ps, the top's 400 and 200 for its wire to the
# pin, and the spine ports give the top 60% of the period for the register, wire and logic on its side
[[timing.port]]
name = "host_req_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "host_cpl_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# power over the sustained workload's measuring window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# a channel address names a 64-byte line, so its six low bits are 0 by definition
[[allow]]
what = "constant_output"
names = ["lane0_req_addr[0]", "lane0_req_addr[1]", "lane0_req_addr[2]", "lane0_req_addr[3]", "lane0_req_addr[4]", "lane0_req_addr[5]",
         "lane1_req_addr[0]", "lane1_req_addr[1]", "lane1_req_addr[2]", "lane1_req_addr[3]", "lane1_req_addr[4]", "lane1_req_addr[5]",
         "lane2_req_addr[0]", "lane2_req_addr[1]", "lane2_req_addr[2]", "lane2_req_addr[3]", "lane2_req_addr[4]", "lane2_req_addr[5]",
         "lane3_req_addr[0]", "lane3_req_addr[1]", "lane3_req_addr[2]", "lane3_req_addr[3]", "lane3_req_addr[4]", "lane3_req_addr[5]"]
reason = "the channel request link carries a byte address whose line offset is 0; the bits stay in the link for the memory partner"

# the reorder buffer counts a completion's beats from its op and beat index
[[allow]]
what = "unread_input"
names = ["lane0_cpl_last", "lane1_cpl_last", "lane2_cpl_last", "lane3_cpl_last"]
reason = "completion beats are placed by their beat index and an entry completes when the beats its op needs have arrived, so the last flag that the channel link carries is not needed inside the partition"
