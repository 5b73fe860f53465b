# REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(XTE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
