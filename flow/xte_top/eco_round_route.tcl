source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_placed.sdc
set block [ord::get_db_block]

# GUIDES
set unguided {}
foreach net [$block getNets] {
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

# NETS OF BLOCKED PINS
# The router can stop with DRT-1231 on a pin of a net that the round did not
# touch, far from every edit. A second detailed_route in the same session
# routes every net again from its guides, so each attempt runs in a session of
# its own. An attempt that stops notes the pins in 5_eco_blocked.txt, and the
# next one gives their nets new guides and routes them anew.
set blocked_file $::env(RESULTS_DIR)/5_eco_blocked.txt
set blocked {}
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  set blocked [split [string trim [read $channel]] \n]
  close $channel
}
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_setup.tcl]
if {[llength $blocked]} {
  global_route -start_incremental
  foreach pin $blocked {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 925 "The router named pin $pin, which is not on a net."
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 923 "Net [[$iterm getNet] getName] of $pin is routed again."
  }
  global_route -end_incremental
}

# DETAILED ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args XTE_ECO_ROUTE_PASSES -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt

proc route_once {drc_report route_args blocked blocked_file stem} {
  file delete $drc_report
  set route_log $::env(LOG_DIR)/$stem.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set channel [open $route_log]
  set stops {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
    lappend stops $pin
  }
  close $channel
  if {![llength $stops]} {
    utl::error FLW 926 "The ECO route stopped on $message."
  }
  foreach pin $stops {
    if {[lsearch -exact $blocked $pin] >= 0} {
      utl::error FLW 927 "The ECO route stops again on $pin after its net was routed anew."
    }
  }
  set channel [open $blocked_file a]
  puts $channel [join $stops \n]
  close $channel
  utl::error FLW 924 "The ECO route stopped on pins without access points: [join $stops {, }]. Their nets are routed anew in the next attempt."
}

route_once $drc_report $route_args $blocked $blocked_file 5_eco_detailed_route

# Rerouted nets can break the antenna rules again.
if {[check_antennas]} {
  repair_antennas
  route_once $drc_report $route_args $blocked $blocked_file 5_eco_detailed_route_antennas
}

# VIOLATIONS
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
