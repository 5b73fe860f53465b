kind = "block"
kit = "asap7"
cells = 50000                   # twice the planned 25,000

[limits]
ir_drop_pct = 0.75              # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M7"         # M8 and M9 belong to the top's grid

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.075]

[[goal]]
figure = "die_area_um2"         # outline at RTL freeze: 54.162 x 107.19 um, 58% utilization, 1:2
max = 5806
