include = "signoff/xte_tile.limits.toml"
design = "designs/xte_tile.json"

[files]
synth = "build/flow_tile/results/asap7/xte_tile/base/1_2_yosys.v"
odb = "build/flow_tile/results/asap7/xte_tile/base/6_final.odb"
gds = "build/flow_tile/results/asap7/xte_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xte_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xte_tile_shift.sdc"]

# Tile port budgets from the specification's timing split: inputs arrive by 45%
# of the period and outputs are valid by 35%. Outputs change no earlier than
# 40 ps after the clock, and inputs are held for arrivals from 25 ps on, which
# leaves 15 ps for skew and derates between tiles. Shift mode is held to the same
# budgets, which its 10 ns period meets with room.
[[timing.port]]
name = "*"
input_ns = [0.025, 0.400]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan is stitched in the layout, so the netlists are compared with the
# enable low and the chain ports left out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after synthesis"

# The tile's bench is the top's, so the top's SRAMs need their models here.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
