kind = "block"
kit = "asap7"
cells = 34000                   # twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 2.25              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 5.0
fakeram7_256x32 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5                 # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.355]         # front end adjacent, west edge
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 0.400]        # equalizer, east edge
load_ff = 4.0

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 1.25]          # fabric, north edge
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_estimate_latency_cycles"   # FIGURE estimate_latency_cycles, worst sector of the workload run
max = 4000

[[goal]]
figure = "bench_sample_latency_cycles"     # FIGURE sample_latency_cycles, west port to east port
max = 20

[[goal]]
figure = "die_area_um2"         # outline at RTL freeze: 492.588 x 206.01 um, tile row and SRAM strip
max = 101479
