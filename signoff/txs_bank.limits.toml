kind = "block"
kit = "asap7"

# twice the bank's estimate, corrected at its first synthesis from 21,000 to 15,000 cells
cells = 30000

[limits]
# the bank's share of the 3% static drop; the top takes 2.2%
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# no power is added to the register files: their Liberty view already gives each 4.97 mW at 900 MHz,
# more than the 2 mW per SRAM that the specification takes

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the outline at the specification's 52% utilization, from the cells, taps and macros of the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 8830
