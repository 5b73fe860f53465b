source [file join [file dirname [info script]] eco_round.tcl]

# REPAIR
# Timed on the extraction of the clock round's route, so the moved and split
# clock nets carry their own wires here. Nets that repair adds have none, and
# the hold margin of 10 ps covers their short routes.
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 10
repair_design_helper
repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)
repair_timing_helper -hold
report_worst_slack -max
report_worst_slack -min

finish_eco_round
