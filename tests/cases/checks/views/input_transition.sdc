# The tile's view constraints with a transition on every input. The model is
# then written at 40 ps while the writer measures its checks again at 0 ps,
# and the writer must stop (FLW-0952).
source constraints/xte_tile_views.sdc
set_input_transition 40 [all_inputs]
