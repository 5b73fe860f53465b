# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs are derated by 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# SAMPLE PORTS
set sample_inputs [get_ports smp_in_*]
set sample_outputs [get_ports smp_out_*]
set_input_delay {*}$core_outside -max 355 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 400 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# PACKET PORT
set packet_inputs [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_last pkt_out_valid}]
set_input_delay {*}$fab_outside -max 1250 $packet_inputs
set_input_delay {*}$fab_outside -min 0 $packet_inputs
set_output_delay {*}$fab_outside -max 1250 $packet_outputs
set_output_delay {*}$fab_outside -min 0 $packet_outputs

# SCAN PORTS
# Chains 0 to 3 run on core_clk through the tiles, and chain 4 on fab_clk.
# Each port gets 40% of its clock's period outside the block.
set core_period [get_property [get_clocks core_clk] period]
set fab_period [get_property [get_clocks fab_clk] period]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max [expr {0.4 * $fab_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fab_outside -max [expr {0.4 * $fab_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both reset inputs are asynchronous, and each drives only the first stage of
# its own domain's synchronizer. The path is bounded to half a period, so that
# the synchronizer stays near its pin, and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [expr {0.5 * $fab_period}] -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
