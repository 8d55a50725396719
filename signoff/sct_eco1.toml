# Matapedia-SCT sign-off of ECO 1, 1.40 GHz grade (core_clk 714 ps)
# The locked limits hold the grade's bars, both power goals and the metal-only change's cell counts.
# ECO 1 changes no supply wire, so route-9's feed points still hold.
include = ["signoff/sct_eco1.limits.toml", "signoff/sct.power.toml", "signoff/sct.common.toml",
           "signoff/sct.layout_eco1.toml"]
design = "eco/eco1/design.json"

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
