# Matapedia-SCT sign-off, 1.40 GHz grade (core_clk 714 ps)
include = ["signoff/sct.limits.toml", "signoff/sct.power.toml", "signoff/sct.common.toml",
           "signoff/sct.layout.toml"]
design = "design.json"

# Allow twice the time-outs, because the block synthesizes to over 90,000 cells
patience = 2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sct_func.sdc"]
vars = { CORE_PERIOD_PS = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/sct_shift.sdc"]

# Power on the workload run, at most the release 1.1 targets
# The macros take the fixed IR allowance of 2.5 mW each (40.0 mW), their leakage and their
# clock edges, now gated to cycles with an access; one gate stuck open adds 3.77 mW.
[[goal]]
figure = "macro_power_mw"
max = 45

[[goal]]
figure = "power_mw"
max = 76
