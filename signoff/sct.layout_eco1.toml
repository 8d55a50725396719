# Matapedia-SCT sign-off files and benches of ECO 1
# Included by signoff/sct_eco1.toml and signoff/sct_eco1_1500.toml. The sources are the patched
# copies that eco/eco1.mk writes, and the layout is route-9 changed in its metal layers only.

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

# Reset, register port and credit bench
[[extra_bench]]
top = "sct_reset_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco1/src/tb/sct_reset_tb.sv"]
plusargs = ["+test=registers", "+test=credits", "+test=traffic", "+test=stall", "+test=sweep_core", "+test=sweep_cfg",
            "+test=sweep_both", "+test=in_reset", "+test=first_cycle",
            "+test=power_up +order=together +verilator+rand+reset+2 +verilator+seed+1",
            "+test=power_up +order=core_first +verilator+rand+reset+2 +verilator+seed+2",
            "+test=power_up +order=port_first +verilator+rand+reset+2 +verilator+seed+3"]

# Replay buffer macro clocks against the accesses, on the main bench's stimulus
[[extra_bench]]
top = "sct_macro_clock_tb"
files = ["tb/fakeram7_256x256.sv", "build/eco1/src/tb/sct_ref_pkg.sv", "build/eco1/src/tb/sct_tb.sv",
         "build/eco1/src/tb/sct_macro_clock_tb.sv"]
plusargs = ["+test=closes", "+test=reset", "+test=reset +seed=2 +verilator+rand+reset+2", "+test=overrun"]

# Metal-only change on route-9
[frozen]
start = "build/sct/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_053_flop_1"]
reason = "ECO 1 is made on the spare cells of route-9 in M1 to M7 and V1 to V6, so every cell, pin and the outline stay where they are. The spare flop that holds the read-to-clear mode bit is excepted, because its clock pin is a new sink of the register file's gated configuration clock, the one change to the frozen clock tree."
