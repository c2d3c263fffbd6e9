# ----------------------------------------------------------------------
# dpd_estimator_1000.limits.toml
# Specification limits of the 1 GHz wide-bank grade
# ----------------------------------------------------------------------

# The 1 GHz grade is the wide-bank derivative at a 1.000 ns clock: the
# same function, cycle for cycle at its ports, the same outline, layers,
# six SRAMs and port budgets.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power counted for IR analysis
[power]
macro_mw = { fakeram7_256x256 = 1.5, fakeram7_64x256 = 1.5, fakeram7_128x64 = 1.5 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 1 GHz in functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The outside delays are those of the 800 MHz block, since the wires and
# registers beyond the pins don't speed up with the block's clock

# Capture input, west edge
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Coefficient output, east edge
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Reset, south edge
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.6]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Remaining ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Each update takes at most 1024 / LANES cycles
[[goal]]
figure = "update_lane_cycles"
value  = "bench_update_cycles * bench_lanes"
max    = 1024

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The compact outline: 3:2 at 80% of the 800 and 900 MHz blocks' 38,930 um2
[[goal]]
figure = "die_area_um2"
max    = 31150
