source [file join [file dirname [info script]] eco_round.tcl]

# SLEW REPAIR ON THE EXTRACTED ROUTES
# Repair before the route aims 20% below the slew limit on estimated wires,
# and a few data nets still end above the limit once extracted. This round
# repairs slew, capacitance and fanout alone on the route's own extraction, and
# aims 10% below the limit to cover the new routes of the nets that it changes.
# Setup and hold are not repaired here, so that the round changes few nets.
# Nets that repair changes are timed on placement parasitics.
est::set_parasitics_src placement
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design_helper
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

finish_eco_round
