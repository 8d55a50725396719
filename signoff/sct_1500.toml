# Matapedia-SCT sign-off, 1.50 GHz grade (core_clk 666 ps)
# The same netlist, DEF, GDS, benches and settings as the 1.40 GHz grade; the limits file holds this
# grade's period, demapper budget and power goals (78 and 45 mW).
include = ["signoff/sct_1500.limits.toml", "signoff/sct.power.toml", "signoff/sct.common.toml",
           "signoff/sct.layout.toml"]
# design_1500.json is generated from design.json by scripts/grade_design.py --period-ns 0.666
design = "design_1500.json"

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
