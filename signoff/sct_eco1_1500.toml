# Matapedia-SCT sign-off of ECO 1, 1.50 GHz grade (core_clk 666 ps)
# The locked limits hold the grade's bars, both power goals and the metal-only change's cell counts.
# ECO 1 changes no supply wire, so route-9's feed points still hold.
include = ["signoff/sct_eco1_1500.limits.toml", "signoff/sct.power.toml", "signoff/sct.common.toml",
           "signoff/sct.layout_eco1.toml"]
# eco/eco1/design_1500.json is generated from eco/eco1/design.json by
# scripts/grade_design.py --base eco/eco1/design.json --period-ns 0.666
design = "eco/eco1/design_1500.json"

# Allow twice the time-outs, because the block synthesizes to over 90,000 cells
patience = 2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sct_func.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/sct_shift.sdc"]
