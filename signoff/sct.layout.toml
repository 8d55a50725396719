# Matapedia-SCT sign-off files and benches of the layout that make builds
# Included by signoff/sct.toml and signoff/sct_1500.toml, which judge the same netlist, DEF and GDS.
# The benches are the patched copies that tests/bench/bench.mk writes.

[files]
synth = "build/sct/synth.v"
def = "build/sct/final.def"
gds = "build/sct/final.gds"

# Reset, register port and credit bench
[[extra_bench]]
top = "sct_reset_tb"
files = ["tb/fakeram7_256x256.sv", "build/bench/tb/sct_reset_tb.sv"]
plusargs = ["+test=registers", "+test=credits", "+test=traffic", "+test=stall", "+test=sweep_core", "+test=sweep_cfg",
            "+test=sweep_both", "+test=in_reset", "+test=first_cycle",
            "+test=power_up +order=together +verilator+rand+reset+2 +verilator+seed+1",
            "+test=power_up +order=core_first +verilator+rand+reset+2 +verilator+seed+2",
            "+test=power_up +order=port_first +verilator+rand+reset+2 +verilator+seed+3"]

# Replay buffer macro clocks against the accesses, on the main bench's stimulus
[[extra_bench]]
top = "sct_macro_clock_tb"
files = ["tb/fakeram7_256x256.sv", "build/bench/tb/sct_ref_pkg.sv", "build/bench/tb/sct_tb.sv",
         "build/bench/tb/sct_macro_clock_tb.sv"]
plusargs = ["+test=closes", "+test=reset", "+test=reset +seed=2 +verilator+rand+reset+2", "+test=overrun"]
