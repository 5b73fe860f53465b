# CLOCK CROSSINGS
# core_clk and fab_clk are asynchronous. Every path between them ends on a
# two-flop synchronizer or on a FIFO read of words that the synchronized
# pointer has already published, so it is bounded to one core period, the
# shorter of the two, and has no hold check.
set crossing_limit [get_property [get_clocks core_clk] period]

# The Gray write and read pointers of both FIFOs change one bit at a time. The
# bound keeps the bits of a pointer within one core period of each other.
set pointer_syncs [get_pins {u_packet.u_in_fifo.u_*_pointer_sync.stage_1*/D u_packet.u_out_fifo.u_*_pointer_sync.stage_1*/D}]
set_max_delay $crossing_limit -ignore_clock_latency -to $pointer_syncs
set_false_path -hold -to $pointer_syncs

# close_req and parked (core to fabric) and closed (fabric to core) are
# latched levels of the closing handshake.
set handshake_syncs [get_pins {u_packet.u_fabric.u_handshake_sync.stage_1*/D u_packet.u_core.u_closed_sync.stage_1*/D}]
set_max_delay $crossing_limit -ignore_clock_latency -to $handshake_syncs
set_false_path -hold -to $handshake_syncs

# FIFO storage is written in one domain and read in the other only after the
# synchronized write pointer shows the word, two edges of the reading clock
# later at the least, so the read multiplexer sees stable data.
set in_storage [get_cells {u_packet.u_in_fifo.word*data*}]
set out_storage [get_cells {u_packet.u_out_fifo.word*data*}]
set_max_delay $crossing_limit -ignore_clock_latency -from $in_storage -to [get_clocks core_clk]
set_false_path -hold -from $in_storage -to [get_clocks core_clk]
set_max_delay $crossing_limit -ignore_clock_latency -from $out_storage -to [get_clocks fab_clk]
set_false_path -hold -from $out_storage -to [get_clocks fab_clk]
