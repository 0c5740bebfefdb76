include = ["signoff/rre_top.limits.toml", "signoff/rre_top.sources.toml"]
design = "designs/rre_top.json"

[vars]
host_views = "build/host/views"

[files]
synth = "build/top/synth/rre_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_top.sdc"]

# Port budgets in shift mode and of the scan ports, which the specification leaves open. The SDC
# keeps the functional budgets in shift mode, and gives the scan ports 40% of the clk period.
[[timing.port]]
name = "host*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the partition, hardened once and placed eight times
[[macro]]
name = "rre_host"
lef = "$host_views/rre_host.lef"
gds = "build/host/final.gds"
lib = { slow = "$host_views/rre_host_SS.lib", typical = "$host_views/rre_host_TT.lib", fast = "$host_views/rre_host_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The top's chain 54 ends on one of the 80 registers of apb_clk, which drives scan_out[54] straight.
# The stitcher orders them by placement, so which one is last follows the layout, and the scan
# report names it: u_apb.prdata_q[30] in this layout, u_apb.wdata_q or the second stage of the core
# reset's synchronizer into the APB side in earlier ones, where the entry named that stage. The port
# has no function outside shift, where the tester drives clk and apb_clk in phase.
[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out[54]"]
reason = "scan output of the chain that ends in the APB clock's registers; it carries no function outside shift"

# The line offset bits of a lane's channel address are tied to 0 inside the partition, so its timing
# view gives them no clock.
[[crossing]]
scheme = "static"
from = ["u_host*.lane*_req_addr[0]", "u_host*.lane*_req_addr[1]", "u_host*.lane*_req_addr[2]",
        "u_host*.lane*_req_addr[3]", "u_host*.lane*_req_addr[4]", "u_host*.lane*_req_addr[5]"]
reason = "constant 0 from the partition: a channel address names a 64-byte line"

# APB request into the core: synchronized, and the command registers are held until it is seen
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "four-phase request from the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.word_q", "u_apb.write_q", "u_apb.wdata_q"]
reason = "command held stable by the APB side from before the request rises until the acknowledge is seen"

# acknowledge and read data back to the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack_q"]
reason = "four-phase acknowledge from the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.rdata_q"]
reason = "read data held stable by the core while its acknowledge is high"

# core-in-reset level for the APB status and error responses
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_in_reset"]
reason = "level that is stretched to 64 clk cycles, longer than six apb_clk periods"

# asynchronous resets, each into a two-flop synchronizer on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset from outside"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
reason = "asynchronous APB reset from outside"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after the first global placement"

# power over the sustained workload's measuring window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
