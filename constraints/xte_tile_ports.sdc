# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $tile_outputs

# STREAM, DRAIN AND SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $tile_inputs
# Inputs are timed for hold as if they changed 25 ps after the clock, while
# outputs change no earlier than 40 ps. The 15 ps between the two cover what
# the tile's views do not show the top: the derated clock path inside the tile
# and the skew between a tile and its neighbour (flat timing of R06 missed hold
# into tile 0 by 5.2 ps where the views met it with 10 ps to spare).
set_input_delay {*}$outside -min 25 $tile_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $tile_outputs
set_output_delay {*}$outside -min -40 $tile_outputs
