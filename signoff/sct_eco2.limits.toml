# Matapedia-SCT sign-off limits, ECO 2 at 1.40 GHz

# The 1.40 GHz grade's limits, unchanged, on the layout of release 1.5 changed in its metal layers only

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR analysis takes 2.5 mW for every replay-buffer macro
[power]
macro_mw = { fakeram7_256x256 = 2.5 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# Port budgets, as shares of the port's clock period
[[timing.port]]
name = ["adc*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["fft*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["dm*"]
modes = ["func", "shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["cfg*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Replay throughput: a full 5,120-sample replay within 5,120/LANES cycles plus the 64-cycle latency
[[goal]]
figure = "replay_overhead_cycles"
value = "bench_replay_cycles - 5120 / bench_lanes"
max = 64

# Worst latency over all runs from a symbol's last decision to the corrected ratio in use
[[goal]]
figure = "bench_max_ratio_latency_cycles"
max = 64

# Worst latency over all runs from a symbol's last decision to its first replayed sample
[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 64

# Outline fixed at RTL freeze: a 375.84 x 250.56 um die, sized for 63% utilization
[[goal]]
figure = "die_area_um2"
max = 94171

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Power on the workload run at 1.40 GHz
[[goal]]
figure = "macro_power_mw"
max = 45

[[goal]]
figure = "power_mw"
max = 76

# A metal-only change: every cell of the start layout stays, at its size and place, and none is added
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
