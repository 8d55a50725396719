# Matapedia-SCT sign-off settings shared by both speed grades
# Included by signoff/sct.toml (1.40 GHz) and signoff/sct_1500.toml (1.50 GHz), which judge the same
# netlist, DEF and GDS and add the limits, design description, modes and goals of their grade.

[files]
synth = "build/sct/synth.v"
def = "build/sct/final.def"
gds = "build/sct/final.gds"

# Replay buffer
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# Reset, register port and credit bench
[[extra_bench]]
top = "sct_reset_tb"
files = ["tb/fakeram7_256x256.sv", "tb/sct_reset_tb.sv"]
plusargs = ["+test=registers", "+test=credits", "+test=traffic", "+test=stall", "+test=sweep_core", "+test=sweep_cfg",
            "+test=sweep_both", "+test=in_reset", "+test=first_cycle",
            "+test=power_up +order=together +verilator+rand+reset+2 +verilator+seed+1",
            "+test=power_up +order=core_first +verilator+rand+reset+2 +verilator+seed+2",
            "+test=power_up +order=port_first +verilator+rand+reset+2 +verilator+seed+3"]

# Replay buffer macro clocks against the accesses, on the main bench's stimulus
[[extra_bench]]
top = "sct_macro_clock_tb"
files = ["tb/fakeram7_256x256.sv", "tb/sct_ref_pkg.sv", "tb/sct_tb.sv", "tb/sct_macro_clock_tb.sv"]
plusargs = ["+test=closes", "+test=reset", "+test=reset +seed=2 +verilator+rand+reset+2", "+test=overrun"]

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
