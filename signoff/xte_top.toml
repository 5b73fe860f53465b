include = "signoff/xte_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/results/asap7/xte_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/xte_top/eco_timing/6_final.odb"
gds = "build/flow_top/results/asap7/xte_top/eco_timing/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/xte_top/xte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xte_top/xte_top_shift.sdc"]

[power]
# Bump pads on the M9 straps, four feed points each, as written by the power grid
# script (flow/xte_top/bumps.tcl).
sources.VDD = [
  ["M9", 9.915, 7.040], ["M9", 9.915, 11.040], ["M9", 9.915, 15.040], ["M9", 9.915, 19.040],
  ["M9", 9.915, 57.040], ["M9", 9.915, 61.040], ["M9", 9.915, 65.040], ["M9", 9.915, 69.040],
  ["M9", 9.915, 107.040], ["M9", 9.915, 111.040], ["M9", 9.915, 115.040], ["M9", 9.915, 119.040],
  ["M9", 9.915, 157.040], ["M9", 9.915, 161.040], ["M9", 9.915, 165.040], ["M9", 9.915, 169.040],
  ["M9", 34.915, 32.040], ["M9", 34.915, 36.040], ["M9", 34.915, 40.040], ["M9", 34.915, 44.040],
  ["M9", 34.915, 82.040], ["M9", 34.915, 86.040], ["M9", 34.915, 90.040], ["M9", 34.915, 94.040],
  ["M9", 34.915, 132.040], ["M9", 34.915, 136.040], ["M9", 34.915, 140.040], ["M9", 34.915, 144.040],
  ["M9", 34.915, 182.040], ["M9", 34.915, 186.040], ["M9", 34.915, 190.040], ["M9", 34.915, 194.040],
  ["M9", 59.915, 7.040], ["M9", 59.915, 11.040], ["M9", 59.915, 15.040], ["M9", 59.915, 19.040],
  ["M9", 59.915, 57.040], ["M9", 59.915, 61.040], ["M9", 59.915, 65.040], ["M9", 59.915, 69.040],
  ["M9", 59.915, 107.040], ["M9", 59.915, 111.040], ["M9", 59.915, 115.040], ["M9", 59.915, 119.040],
  ["M9", 59.915, 157.040], ["M9", 59.915, 161.040], ["M9", 59.915, 165.040], ["M9", 59.915, 169.040],
  ["M9", 84.915, 32.040], ["M9", 84.915, 36.040], ["M9", 84.915, 40.040], ["M9", 84.915, 44.040],
  ["M9", 84.915, 82.040], ["M9", 84.915, 86.040], ["M9", 84.915, 90.040], ["M9", 84.915, 94.040],
  ["M9", 84.915, 132.040], ["M9", 84.915, 136.040], ["M9", 84.915, 140.040], ["M9", 84.915, 144.040],
  ["M9", 84.915, 182.040], ["M9", 84.915, 186.040], ["M9", 84.915, 190.040], ["M9", 84.915, 194.040],
  ["M9", 109.915, 7.040], ["M9", 109.915, 11.040], ["M9", 109.915, 15.040], ["M9", 109.915, 19.040],
  ["M9", 109.915, 57.040], ["M9", 109.915, 61.040], ["M9", 109.915, 65.040], ["M9", 109.915, 69.040],
  ["M9", 109.915, 107.040], ["M9", 109.915, 111.040], ["M9", 109.915, 115.040], ["M9", 109.915, 119.040],
  ["M9", 109.915, 157.040], ["M9", 109.915, 161.040], ["M9", 109.915, 165.040], ["M9", 109.915, 169.040],
  ["M9", 134.915, 32.040], ["M9", 134.915, 36.040], ["M9", 134.915, 40.040], ["M9", 134.915, 44.040],
  ["M9", 134.915, 82.040], ["M9", 134.915, 86.040], ["M9", 134.915, 90.040], ["M9", 134.915, 94.040],
  ["M9", 134.915, 132.040], ["M9", 134.915, 136.040], ["M9", 134.915, 140.040], ["M9", 134.915, 144.040],
  ["M9", 134.915, 182.040], ["M9", 134.915, 186.040], ["M9", 134.915, 190.040], ["M9", 134.915, 194.040],
  ["M9", 159.915, 7.040], ["M9", 159.915, 11.040], ["M9", 159.915, 15.040], ["M9", 159.915, 19.040],
  ["M9", 159.915, 57.040], ["M9", 159.915, 61.040], ["M9", 159.915, 65.040], ["M9", 159.915, 69.040],
  ["M9", 159.915, 107.040], ["M9", 159.915, 111.040], ["M9", 159.915, 115.040], ["M9", 159.915, 119.040],
  ["M9", 159.915, 157.040], ["M9", 159.915, 161.040], ["M9", 159.915, 165.040], ["M9", 159.915, 169.040],
  ["M9", 184.915, 32.040], ["M9", 184.915, 36.040], ["M9", 184.915, 40.040], ["M9", 184.915, 44.040],
  ["M9", 184.915, 82.040], ["M9", 184.915, 86.040], ["M9", 184.915, 90.040], ["M9", 184.915, 94.040],
  ["M9", 184.915, 132.040], ["M9", 184.915, 136.040], ["M9", 184.915, 140.040], ["M9", 184.915, 144.040],
  ["M9", 184.915, 182.040], ["M9", 184.915, 186.040], ["M9", 184.915, 190.040], ["M9", 184.915, 194.040],
  ["M9", 209.915, 7.040], ["M9", 209.915, 11.040], ["M9", 209.915, 15.040], ["M9", 209.915, 19.040],
  ["M9", 209.915, 57.040], ["M9", 209.915, 61.040], ["M9", 209.915, 65.040], ["M9", 209.915, 69.040],
  ["M9", 209.915, 107.040], ["M9", 209.915, 111.040], ["M9", 209.915, 115.040], ["M9", 209.915, 119.040],
  ["M9", 209.915, 157.040], ["M9", 209.915, 161.040], ["M9", 209.915, 165.040], ["M9", 209.915, 169.040],
  ["M9", 234.915, 32.040], ["M9", 234.915, 36.040], ["M9", 234.915, 40.040], ["M9", 234.915, 44.040],
  ["M9", 234.915, 82.040], ["M9", 234.915, 86.040], ["M9", 234.915, 90.040], ["M9", 234.915, 94.040],
  ["M9", 234.915, 132.040], ["M9", 234.915, 136.040], ["M9", 234.915, 140.040], ["M9", 234.915, 144.040],
  ["M9", 234.915, 182.040], ["M9", 234.915, 186.040], ["M9", 234.915, 190.040], ["M9", 234.915, 194.040],
  ["M9", 259.915, 7.040], ["M9", 259.915, 11.040], ["M9", 259.915, 15.040], ["M9", 259.915, 19.040],
  ["M9", 259.915, 57.040], ["M9", 259.915, 61.040], ["M9", 259.915, 65.040], ["M9", 259.915, 69.040],
  ["M9", 259.915, 107.040], ["M9", 259.915, 111.040], ["M9", 259.915, 115.040], ["M9", 259.915, 119.040],
  ["M9", 259.915, 157.040], ["M9", 259.915, 161.040], ["M9", 259.915, 165.040], ["M9", 259.915, 169.040],
  ["M9", 284.915, 32.040], ["M9", 284.915, 36.040], ["M9", 284.915, 40.040], ["M9", 284.915, 44.040],
  ["M9", 284.915, 82.040], ["M9", 284.915, 86.040], ["M9", 284.915, 90.040], ["M9", 284.915, 94.040],
  ["M9", 284.915, 132.040], ["M9", 284.915, 136.040], ["M9", 284.915, 140.040], ["M9", 284.915, 144.040],
  ["M9", 284.915, 182.040], ["M9", 284.915, 186.040], ["M9", 284.915, 190.040], ["M9", 284.915, 194.040],
  ["M9", 309.915, 7.040], ["M9", 309.915, 11.040], ["M9", 309.915, 15.040], ["M9", 309.915, 19.040],
  ["M9", 309.915, 57.040], ["M9", 309.915, 61.040], ["M9", 309.915, 65.040], ["M9", 309.915, 69.040],
  ["M9", 309.915, 107.040], ["M9", 309.915, 111.040], ["M9", 309.915, 115.040], ["M9", 309.915, 119.040],
  ["M9", 309.915, 157.040], ["M9", 309.915, 161.040], ["M9", 309.915, 165.040], ["M9", 309.915, 169.040],
  ["M9", 334.915, 32.040], ["M9", 334.915, 36.040], ["M9", 334.915, 40.040], ["M9", 334.915, 44.040],
  ["M9", 334.915, 82.040], ["M9", 334.915, 86.040], ["M9", 334.915, 90.040], ["M9", 334.915, 94.040],
  ["M9", 334.915, 132.040], ["M9", 334.915, 136.040], ["M9", 334.915, 140.040], ["M9", 334.915, 144.040],
  ["M9", 334.915, 182.040], ["M9", 334.915, 186.040], ["M9", 334.915, 190.040], ["M9", 334.915, 194.040],
  ["M9", 359.915, 7.040], ["M9", 359.915, 11.040], ["M9", 359.915, 15.040], ["M9", 359.915, 19.040],
  ["M9", 359.915, 57.040], ["M9", 359.915, 61.040], ["M9", 359.915, 65.040], ["M9", 359.915, 69.040],
  ["M9", 359.915, 107.040], ["M9", 359.915, 111.040], ["M9", 359.915, 115.040], ["M9", 359.915, 119.040],
  ["M9", 359.915, 157.040], ["M9", 359.915, 161.040], ["M9", 359.915, 165.040], ["M9", 359.915, 169.040],
  ["M9", 384.915, 32.040], ["M9", 384.915, 36.040], ["M9", 384.915, 40.040], ["M9", 384.915, 44.040],
  ["M9", 384.915, 82.040], ["M9", 384.915, 86.040], ["M9", 384.915, 90.040], ["M9", 384.915, 94.040],
  ["M9", 384.915, 132.040], ["M9", 384.915, 136.040], ["M9", 384.915, 140.040], ["M9", 384.915, 144.040],
  ["M9", 384.915, 182.040], ["M9", 384.915, 186.040], ["M9", 384.915, 190.040], ["M9", 384.915, 194.040],
  ["M9", 409.915, 7.040], ["M9", 409.915, 11.040], ["M9", 409.915, 15.040], ["M9", 409.915, 19.040],
  ["M9", 409.915, 57.040], ["M9", 409.915, 61.040], ["M9", 409.915, 65.040], ["M9", 409.915, 69.040],
  ["M9", 409.915, 107.040], ["M9", 409.915, 111.040], ["M9", 409.915, 115.040], ["M9", 409.915, 119.040],
  ["M9", 409.915, 157.040], ["M9", 409.915, 161.040], ["M9", 409.915, 165.040], ["M9", 409.915, 169.040],
  ["M9", 434.915, 32.040], ["M9", 434.915, 36.040], ["M9", 434.915, 40.040], ["M9", 434.915, 44.040],
  ["M9", 434.915, 82.040], ["M9", 434.915, 86.040], ["M9", 434.915, 90.040], ["M9", 434.915, 94.040],
  ["M9", 434.915, 132.040], ["M9", 434.915, 136.040], ["M9", 434.915, 140.040], ["M9", 434.915, 144.040],
  ["M9", 434.915, 182.040], ["M9", 434.915, 186.040], ["M9", 434.915, 190.040], ["M9", 434.915, 194.040],
  ["M9", 459.915, 7.040], ["M9", 459.915, 11.040], ["M9", 459.915, 15.040], ["M9", 459.915, 19.040],
  ["M9", 459.915, 57.040], ["M9", 459.915, 61.040], ["M9", 459.915, 65.040], ["M9", 459.915, 69.040],
  ["M9", 459.915, 107.040], ["M9", 459.915, 111.040], ["M9", 459.915, 115.040], ["M9", 459.915, 119.040],
  ["M9", 459.915, 157.040], ["M9", 459.915, 161.040], ["M9", 459.915, 165.040], ["M9", 459.915, 169.040],
]
sources.VSS = [
  ["M9", 16.165, 32.040], ["M9", 16.165, 36.040], ["M9", 16.165, 40.040], ["M9", 16.165, 44.040],
  ["M9", 16.165, 82.040], ["M9", 16.165, 86.040], ["M9", 16.165, 90.040], ["M9", 16.165, 94.040],
  ["M9", 16.165, 132.040], ["M9", 16.165, 136.040], ["M9", 16.165, 140.040], ["M9", 16.165, 144.040],
  ["M9", 16.165, 182.040], ["M9", 16.165, 186.040], ["M9", 16.165, 190.040], ["M9", 16.165, 194.040],
  ["M9", 41.165, 7.040], ["M9", 41.165, 11.040], ["M9", 41.165, 15.040], ["M9", 41.165, 19.040],
  ["M9", 41.165, 57.040], ["M9", 41.165, 61.040], ["M9", 41.165, 65.040], ["M9", 41.165, 69.040],
  ["M9", 41.165, 107.040], ["M9", 41.165, 111.040], ["M9", 41.165, 115.040], ["M9", 41.165, 119.040],
  ["M9", 41.165, 157.040], ["M9", 41.165, 161.040], ["M9", 41.165, 165.040], ["M9", 41.165, 169.040],
  ["M9", 66.165, 32.040], ["M9", 66.165, 36.040], ["M9", 66.165, 40.040], ["M9", 66.165, 44.040],
  ["M9", 66.165, 82.040], ["M9", 66.165, 86.040], ["M9", 66.165, 90.040], ["M9", 66.165, 94.040],
  ["M9", 66.165, 132.040], ["M9", 66.165, 136.040], ["M9", 66.165, 140.040], ["M9", 66.165, 144.040],
  ["M9", 66.165, 182.040], ["M9", 66.165, 186.040], ["M9", 66.165, 190.040], ["M9", 66.165, 194.040],
  ["M9", 91.165, 7.040], ["M9", 91.165, 11.040], ["M9", 91.165, 15.040], ["M9", 91.165, 19.040],
  ["M9", 91.165, 57.040], ["M9", 91.165, 61.040], ["M9", 91.165, 65.040], ["M9", 91.165, 69.040],
  ["M9", 91.165, 107.040], ["M9", 91.165, 111.040], ["M9", 91.165, 115.040], ["M9", 91.165, 119.040],
  ["M9", 91.165, 157.040], ["M9", 91.165, 161.040], ["M9", 91.165, 165.040], ["M9", 91.165, 169.040],
  ["M9", 116.165, 32.040], ["M9", 116.165, 36.040], ["M9", 116.165, 40.040], ["M9", 116.165, 44.040],
  ["M9", 116.165, 82.040], ["M9", 116.165, 86.040], ["M9", 116.165, 90.040], ["M9", 116.165, 94.040],
  ["M9", 116.165, 132.040], ["M9", 116.165, 136.040], ["M9", 116.165, 140.040], ["M9", 116.165, 144.040],
  ["M9", 116.165, 182.040], ["M9", 116.165, 186.040], ["M9", 116.165, 190.040], ["M9", 116.165, 194.040],
  ["M9", 141.165, 7.040], ["M9", 141.165, 11.040], ["M9", 141.165, 15.040], ["M9", 141.165, 19.040],
  ["M9", 141.165, 57.040], ["M9", 141.165, 61.040], ["M9", 141.165, 65.040], ["M9", 141.165, 69.040],
  ["M9", 141.165, 107.040], ["M9", 141.165, 111.040], ["M9", 141.165, 115.040], ["M9", 141.165, 119.040],
  ["M9", 141.165, 157.040], ["M9", 141.165, 161.040], ["M9", 141.165, 165.040], ["M9", 141.165, 169.040],
  ["M9", 166.165, 32.040], ["M9", 166.165, 36.040], ["M9", 166.165, 40.040], ["M9", 166.165, 44.040],
  ["M9", 166.165, 82.040], ["M9", 166.165, 86.040], ["M9", 166.165, 90.040], ["M9", 166.165, 94.040],
  ["M9", 166.165, 132.040], ["M9", 166.165, 136.040], ["M9", 166.165, 140.040], ["M9", 166.165, 144.040],
  ["M9", 166.165, 182.040], ["M9", 166.165, 186.040], ["M9", 166.165, 190.040], ["M9", 166.165, 194.040],
  ["M9", 191.165, 7.040], ["M9", 191.165, 11.040], ["M9", 191.165, 15.040], ["M9", 191.165, 19.040],
  ["M9", 191.165, 57.040], ["M9", 191.165, 61.040], ["M9", 191.165, 65.040], ["M9", 191.165, 69.040],
  ["M9", 191.165, 107.040], ["M9", 191.165, 111.040], ["M9", 191.165, 115.040], ["M9", 191.165, 119.040],
  ["M9", 191.165, 157.040], ["M9", 191.165, 161.040], ["M9", 191.165, 165.040], ["M9", 191.165, 169.040],
  ["M9", 216.165, 32.040], ["M9", 216.165, 36.040], ["M9", 216.165, 40.040], ["M9", 216.165, 44.040],
  ["M9", 216.165, 82.040], ["M9", 216.165, 86.040], ["M9", 216.165, 90.040], ["M9", 216.165, 94.040],
  ["M9", 216.165, 132.040], ["M9", 216.165, 136.040], ["M9", 216.165, 140.040], ["M9", 216.165, 144.040],
  ["M9", 216.165, 182.040], ["M9", 216.165, 186.040], ["M9", 216.165, 190.040], ["M9", 216.165, 194.040],
  ["M9", 241.165, 7.040], ["M9", 241.165, 11.040], ["M9", 241.165, 15.040], ["M9", 241.165, 19.040],
  ["M9", 241.165, 57.040], ["M9", 241.165, 61.040], ["M9", 241.165, 65.040], ["M9", 241.165, 69.040],
  ["M9", 241.165, 107.040], ["M9", 241.165, 111.040], ["M9", 241.165, 115.040], ["M9", 241.165, 119.040],
  ["M9", 241.165, 157.040], ["M9", 241.165, 161.040], ["M9", 241.165, 165.040], ["M9", 241.165, 169.040],
  ["M9", 266.165, 32.040], ["M9", 266.165, 36.040], ["M9", 266.165, 40.040], ["M9", 266.165, 44.040],
  ["M9", 266.165, 82.040], ["M9", 266.165, 86.040], ["M9", 266.165, 90.040], ["M9", 266.165, 94.040],
  ["M9", 266.165, 132.040], ["M9", 266.165, 136.040], ["M9", 266.165, 140.040], ["M9", 266.165, 144.040],
  ["M9", 266.165, 182.040], ["M9", 266.165, 186.040], ["M9", 266.165, 190.040], ["M9", 266.165, 194.040],
  ["M9", 291.165, 7.040], ["M9", 291.165, 11.040], ["M9", 291.165, 15.040], ["M9", 291.165, 19.040],
  ["M9", 291.165, 57.040], ["M9", 291.165, 61.040], ["M9", 291.165, 65.040], ["M9", 291.165, 69.040],
  ["M9", 291.165, 107.040], ["M9", 291.165, 111.040], ["M9", 291.165, 115.040], ["M9", 291.165, 119.040],
  ["M9", 291.165, 157.040], ["M9", 291.165, 161.040], ["M9", 291.165, 165.040], ["M9", 291.165, 169.040],
  ["M9", 316.165, 32.040], ["M9", 316.165, 36.040], ["M9", 316.165, 40.040], ["M9", 316.165, 44.040],
  ["M9", 316.165, 82.040], ["M9", 316.165, 86.040], ["M9", 316.165, 90.040], ["M9", 316.165, 94.040],
  ["M9", 316.165, 132.040], ["M9", 316.165, 136.040], ["M9", 316.165, 140.040], ["M9", 316.165, 144.040],
  ["M9", 316.165, 182.040], ["M9", 316.165, 186.040], ["M9", 316.165, 190.040], ["M9", 316.165, 194.040],
  ["M9", 341.165, 7.040], ["M9", 341.165, 11.040], ["M9", 341.165, 15.040], ["M9", 341.165, 19.040],
  ["M9", 341.165, 57.040], ["M9", 341.165, 61.040], ["M9", 341.165, 65.040], ["M9", 341.165, 69.040],
  ["M9", 341.165, 107.040], ["M9", 341.165, 111.040], ["M9", 341.165, 115.040], ["M9", 341.165, 119.040],
  ["M9", 341.165, 157.040], ["M9", 341.165, 161.040], ["M9", 341.165, 165.040], ["M9", 341.165, 169.040],
  ["M9", 366.165, 32.040], ["M9", 366.165, 36.040], ["M9", 366.165, 40.040], ["M9", 366.165, 44.040],
  ["M9", 366.165, 82.040], ["M9", 366.165, 86.040], ["M9", 366.165, 90.040], ["M9", 366.165, 94.040],
  ["M9", 366.165, 132.040], ["M9", 366.165, 136.040], ["M9", 366.165, 140.040], ["M9", 366.165, 144.040],
  ["M9", 366.165, 182.040], ["M9", 366.165, 186.040], ["M9", 366.165, 190.040], ["M9", 366.165, 194.040],
  ["M9", 391.165, 7.040], ["M9", 391.165, 11.040], ["M9", 391.165, 15.040], ["M9", 391.165, 19.040],
  ["M9", 391.165, 57.040], ["M9", 391.165, 61.040], ["M9", 391.165, 65.040], ["M9", 391.165, 69.040],
  ["M9", 391.165, 107.040], ["M9", 391.165, 111.040], ["M9", 391.165, 115.040], ["M9", 391.165, 119.040],
  ["M9", 391.165, 157.040], ["M9", 391.165, 161.040], ["M9", 391.165, 165.040], ["M9", 391.165, 169.040],
  ["M9", 416.165, 32.040], ["M9", 416.165, 36.040], ["M9", 416.165, 40.040], ["M9", 416.165, 44.040],
  ["M9", 416.165, 82.040], ["M9", 416.165, 86.040], ["M9", 416.165, 90.040], ["M9", 416.165, 94.040],
  ["M9", 416.165, 132.040], ["M9", 416.165, 136.040], ["M9", 416.165, 140.040], ["M9", 416.165, 144.040],
  ["M9", 416.165, 182.040], ["M9", 416.165, 186.040], ["M9", 416.165, 190.040], ["M9", 416.165, 194.040],
  ["M9", 441.165, 7.040], ["M9", 441.165, 11.040], ["M9", 441.165, 15.040], ["M9", 441.165, 19.040],
  ["M9", 441.165, 57.040], ["M9", 441.165, 61.040], ["M9", 441.165, 65.040], ["M9", 441.165, 69.040],
  ["M9", 441.165, 107.040], ["M9", 441.165, 111.040], ["M9", 441.165, 115.040], ["M9", 441.165, 119.040],
  ["M9", 441.165, 157.040], ["M9", 441.165, 161.040], ["M9", 441.165, 165.040], ["M9", 441.165, 169.040],
  ["M9", 466.165, 32.040], ["M9", 466.165, 36.040], ["M9", 466.165, 40.040], ["M9", 466.165, 44.040],
  ["M9", 466.165, 82.040], ["M9", 466.165, 86.040], ["M9", 466.165, 90.040], ["M9", 466.165, 94.040],
  ["M9", 466.165, 132.040], ["M9", 466.165, 136.040], ["M9", 466.165, 140.040], ["M9", 466.165, 144.040],
  ["M9", 466.165, 182.040], ["M9", 466.165, 186.040], ["M9", 466.165, 190.040], ["M9", 466.165, 194.040],
]

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports take 40% of their clock's period each way, as the constraints state.
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.3555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional budgets of the data ports.
[[timing.port]]
name = "smp_in_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "smp_out_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
load_ff = 4.0

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and scan enable.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after synthesis, at the top as in the tiles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

# PACKET PORT
# Synthesis merges the top bit of each binary pointer with the equal Gray bit,
# so the pointer synchronizers also read the binary register's bit 5.
[[crossing]]
scheme = "synchroniser"
from = ["u_packet.u_in_fifo.write_gray", "u_packet.u_in_fifo.write_binary[5]", "u_packet.u_in_fifo.read_gray", "u_packet.u_in_fifo.read_binary[5]", "u_packet.u_out_fifo.write_gray", "u_packet.u_out_fifo.write_binary[5]", "u_packet.u_out_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet.u_core.close_request", "u_packet.u_core.parked", "u_packet.u_fabric.closed_flag"]
reason = "levels of the close handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_packet.u_in_fifo.word[*].data", "u_packet.u_out_fifo.word[*].data"]
reason = "FIFO storage, read only below the synchronized write pointer and rewritten only above the synchronized read pointer"
