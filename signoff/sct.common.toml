# Matapedia-SCT sign-off settings of every configuration
# Included by both grades. The files and benches of the layout stand in signoff/sct.layout.toml.
# ECO 1's configurations, which run at release 1.5, include it with signoff/sct.layout_eco1.toml.

# Replay buffer
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# Structure
[[allow]]
what = "unread_input"
names = ["dm0_streams[0]", "dm1_streams[1]"]
reason = "a stream that delivers a symbol's last decision has finished by then, so its own bit of the stream mask cannot hold the symbol open"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by the layout scripts after synthesis"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "the access request from cfg_clk, taken into core_clk by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_ack"]
reason = "the access acknowledge from core_clk, taken into cfg_clk by u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_active"]
reason = "the core reset status, taken into cfg_clk by u_core_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write_held", "u_cfg_port.addr_held", "u_cfg_port.wdata_held"]
reason = "held in cfg_clk from the request until the acknowledge, and loaded into core_clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_rdata"]
reason = "held in core_clk until the request falls, and loaded into cfg_clk under the synchronized acknowledge"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_cfg_reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode too, each reset port reaches only its own synchronizer"

# Power on the sustained workload run
[power]
workload = "+test=workload"
mode = "func"
