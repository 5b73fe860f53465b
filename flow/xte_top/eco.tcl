source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

# The flow's stages bar the platform's weak cells themselves, and so must
# this one: without it, repair used HB1xp67 and HB4xp67 cells (R07).
set_dont_use $::env(DONT_USE_CELLS)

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

# CLOCK LEAF BUFFERS
# Legalization after the tree can leave a leaf buffer far from its
# registers: in R06 one BUFx12 of a gated solver branch stood 30 um east of
# the seven registers that it drives, which saw 98 ps of clock slew at TT. A
# leaf buffer more than 10 um from the center of its registers moves to that
# center, and the longer wire goes ahead of it.
set leaf_reach [ord::microns_to_dbu 10.0]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {!$leaf || $driver eq "" || ![llength $sinks]
      || ![string match BUFx12_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $sinks {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
  if {$distance > $leaf_reach} {
    $buffer setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
    incr moved_leaves
  }
}
utl::info FLW 979 "Moved $moved_leaves clock leaf buffers to their registers."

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
