# ECO ROUND ON A ROUTED DATABASE
# Each round reads the extraction of the route before it, notes every placed
# cell and every net's pins, and starts the incremental global route ahead of
# any edit, since a net changed before the start gets no guides (R13). At the
# end only new and changed cells are legalized, and only changed nets lose
# their wires. Nets on second-metal pins keep their wires, and the route
# script routes again any such net that stops the router (DRT-1231).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
set spef $::env(XTE_ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# STARTING STATE
set block [ord::get_db_block]
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_signature $net]
  }
}

# INCREMENTAL GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_setup.tcl]
global_route -start_incremental

# END OF THE ROUND
proc finish_eco_round {} {
  global start_cells start_nets
  set block [ord::get_db_block]

  # Unchanged cells are locked, so that only new and resized cells move.
  set locked {}
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 932 "Routing $rerouted changed nets again."
  global_route -end_incremental
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco_placed.sdc
}
