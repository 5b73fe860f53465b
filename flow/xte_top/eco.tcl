source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

# PARASITICS
# The routed database's own extraction serves both corners, since ASAP7 has
# one set of extraction rules.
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
# Each cell's master and place, and each net's pins and their places, are
# noted, to find the cells that legalization may move and the nets whose
# routes must go.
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
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# REPAIR
# The global router takes the flow's layer settings again before it starts.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_setup.tcl]
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES)
repair_timing_helper -hold

# Cells that repair left as they were are locked, so that legalization moves
# only new and resized cells.
set locked {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 200}
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its
# detailed route and is routed again from new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 980 "Routing $rerouted changed nets again."
global_route -end_incremental
global_connect

# DETAILED ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "The ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
