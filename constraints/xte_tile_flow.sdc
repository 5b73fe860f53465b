# CORE CLOCK
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN
# Implementation leaves scan_en free, so that one run repairs both the
# functional and the shift paths and the port gets its buffer. The sign-off
# modes hold it by case analysis.

source constraints/xte_tile_ports.sdc
