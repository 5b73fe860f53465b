source [file join [file dirname [info script]] eco_round.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
report_worst_slack -max
report_worst_slack -min

# GLOBAL ROUTES OF THE CLOCK EDITS
# Repair reads the global routes, and those of the nets that the clock edits
# changed still reach their old pins, so they are routed first, and the
# incremental global route starts again for repair's own changes.
global_route -end_incremental
global_route -start_incremental

# ESTIMATE SOURCE
# Nets that repair changes get placement parasitics, and the hold margin of
# 10 ps covers their routes. The global route leaves the global routes as the
# source of estimates, and a net that repair changed was then estimated from
# a route that no longer reached its pins: setup fell from -2.2 to -23.5 ps
# on 19 pin swaps, and repair stopped with GRT-0703 (R14). The source is
# therefore set to placement, and the setup pass, for misses of 5 ps or
# less, sizes cells only. A repair that stops all the same is reported and
# the round goes on, since sign-off judges its result.
est::set_parasitics_src placement

# CAPTURE CLOCK STAGES
# As in the first round. The tap moves speed up the capture clocks of the
# averaging unit, whose update registers then missed setup by 4.8 ps, more
# than sizing gained (R14).
source [file join [file dirname [info script]] capture_skew.tcl]
set ::capture_pads 0
foreach inst [$block getInsts] {
  if {[regexp {^capture_clock_eco_pad_([0-9]+)$} [$inst getName] -> index]} {
    set ::capture_pads [expr {max($::capture_pads, $index)}]
  }
}
set added [capture_skew_stages $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 20.0 5.0]
utl::info FLW 914 "$added capture clock stages added."
if {$added} {
  time_changed_nets
  est::set_parasitics_src placement
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(HOLD_SLACK_MARGIN) 10
repair_design_helper
if {[catch {repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES) -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal} message]} {
  utl::warn FLW 916 "The setup repair stopped: $message."
}
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 915 "The hold repair stopped: $message."
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

finish_eco_round
