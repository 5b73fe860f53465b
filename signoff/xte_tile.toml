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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tile's bench is the top's, so the top's SRAMs need their models here.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
