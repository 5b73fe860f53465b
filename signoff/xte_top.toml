include = "signoff/xte_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/results/asap7/xte_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/xte_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/xte_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xte_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "xte_tile"
lef = "build/flow_tile/views/xte_tile.lef"
gds = "build/flow_tile/views/xte_tile.gds"
lib = { slow = "build/flow_tile/views/xte_tile_slow.lib", fast = "build/flow_tile/views/xte_tile_fast.lib", typical = "build/flow_tile/views/xte_tile_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"
