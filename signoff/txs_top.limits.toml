kind = "block"
kit = "asap7"

# twice the top's own estimate of 18,000 cells, banks aside
cells = 36000

[limits]
# the top's share of the 3% static drop; each bank takes 0.8%
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress, west
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# dispatch, east
[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# completion, east
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# record bus, west to east
[[timing.port]]
name = ["rb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["rb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# configuration port, north, on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_dispatches_per_kcycle"
min = 500

[[goal]]
figure = "bench_round_trip_cycles"
max = 9

# eight bank outlines at 52% utilization in two rows of four, 12 um channels, the 44.7 um spine and the
# 8.64 um end strips
[[goal]]
figure = "die_area_um2"
max = 105700
