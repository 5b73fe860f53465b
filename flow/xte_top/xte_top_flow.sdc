# CORE CLOCK
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

source flow/xte_top/xte_top_common.sdc

# SCAN ENABLE
# Implementation leaves scan_en free, so that one run repairs both the
# functional and the shift paths. It reaches registers of both clocks, so up to
# the clock tree it is bounded as a quasi-static input rather than timed against
# either clock. The tree step drops the bound (cts_repair.tcl), and the sign-off
# modes hold scan_en by case analysis, so its delay is only measured, by the
# flat timing script.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay 600 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
