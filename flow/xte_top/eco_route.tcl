source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_placed.sdc

# GUIDES
# A net that has lost its wires and has no guides is left unrouted by the
# router, which only shows at the end of the session, hours later (R13).
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 949 "[llength $unguided] nets have neither wires nor guides: [join [lrange $unguided 0 9] {, }]."
}

# DETAILED ROUTE
# Only the nets that the ECO changed have lost their wires; the router keeps
# every other route.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args XTE_ECO_ROUTE_PASSES -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_args

# Rerouted nets can break the antenna rules again.
if {[check_antennas]} {
  repair_antennas
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
}

# VIOLATIONS
# The stage stops on any violation that the router leaves.
if {![file exists $drc_report]} {
  utl::error FLW 985 "The router wrote no report $drc_report."
}
set violations {}
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    dict incr violations $type
  }
}
close $report
if {[dict size $violations]} {
  set counts [lmap {type count} $violations {format "%d %s" $count $type}]
  utl::error FLW 986 "The ECO route ends with [tcl::mathop::+ {*}[dict values $violations]] violations: [join $counts {, }]."
}
utl::info FLW 987 "The ECO route ends with no violation."
if {![design_is_routed]} {
  utl::error FLW 988 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
