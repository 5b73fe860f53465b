# CLOCKS
# Both clocks run at 100 MHz in shift. As for the functional views, the clock
# ports get no driving cell, uncertainty or derate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# SCAN
# The shift views hold scan enable high, so every flop takes SI and the clock
# gates stay open.
set_case_analysis 1 [get_ports scan_en]

source flow/xte_top/xte_top_crossings.sdc
