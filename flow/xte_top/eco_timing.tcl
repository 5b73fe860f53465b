source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# PARASITICS
# The route's own extraction, read for every corner. A cell that changes only
# its threshold flavor keeps its footprint and pins, so its nets keep their
# extracted wires and nothing is routed again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(XTE_ECO_SPEF)
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# MARGINS (ps)
# Sign-off extracts the layout again, and on R17 its slack came within 1.2 ps
# of the final report's at every corner.
set setup_margin 3.0
set hold_margin 2.0

# SRAM clock leads: the mean clock arrival of the registers that drive an
# SRAM's inputs, less the SRAM's own. The windows are those of the flat
# timing check, each 8 ps narrower on both sides, because this session takes
# the late arrival at the slow corner and the early one at the fast corner
# where the check takes the midpoint.
set period 888.8
set crossing_gap [expr {0.10 * $period}]
set lead_windows [dict create \
  max [list [expr {60.0 - 0.25 * $crossing_gap + 8.0}] [expr {60.0 + 0.25 * $crossing_gap - 8.0}]] \
  min [list 8.0 [expr {$crossing_gap - 8.0}]]]

# FLAVORS
# Threshold flavors from slow to fast. Every flavor of a cell has the same
# layout apart from its implant, so a swap needs no new placement or route.
# The swap keeps each cell's function and drive, so DONT_USE_CELLS, which
# bars sizes and kinds, does not apply to it.
set flavors {R L SL}

proc flavor_swap {inst step} {
  global flavors
  set name [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $flavors $index]] 0]
}

proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc clock_pin_of {cell} {
  return [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"]
}

proc is_port {pin} {
  return [expr {[llength [get_cells -quiet -of_objects $pin]] == 0}]
}

# The clock path of a register or SRAM, from its clock pin back to the port,
# as the cells that drive each stage, keyed by name.
proc clock_chain {clock_pin} {
  set chain {}
  set pin $clock_pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [cell_of $driver]
    dict set chain [get_full_name $cell] $cell
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [clock_pin_of $cell]
    }
    if {[llength $inputs] != 1} {
      break
    }
    set pin $inputs
  }
  return $chain
}

# The clock pins below a clock stage. A swap high in the tree moves
# thousands of registers, takes long to time, and never leaves the rest no
# worse, so such stages are no candidates.
set sink_counts {}
set sink_limit 400

proc sink_count {cell} {
  global sink_counts
  set name [get_full_name $cell]
  if {[dict exists $sink_counts $name]} {
    return [dict get $sink_counts $name]
  }
  set count 0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_cell [cell_of $load]
    set load_outputs [get_pins -quiet -of_objects $load_cell -filter "direction == output"]
    if {[llength $load_outputs] != 1 || [get_name $load_outputs] ni {Y GCLK}} {
      incr count
    } else {
      incr count [sink_count $load_cell]
    }
  }
  dict set sink_counts $name $count
  return $count
}

proc local_stages {chain} {
  global sink_limit
  set stages {}
  dict for {name cell} $chain {
    if {[sink_count $cell] <= $sink_limit} {
      dict set stages $name $cell
    }
  }
  return $stages
}

# SRAM LEADS
set srams {}
foreach sram [get_cells -hierarchical *u_macro] {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set clocks {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[is_port $start]} {
      continue
    }
    set register [cell_of $start]
    set clock [clock_pin_of $register]
    if {[get_full_name $register] ne [get_full_name $sram] && [llength $clock] == 1} {
      dict set clocks [get_full_name $clock] $clock
    }
  }
  dict set srams [get_full_name $sram] [list $sram [clock_pin_of $sram] [dict values $clocks]]
}

proc sram_leads {} {
  global srams
  set leads {}
  dict for {name sram} $srams {
    lassign $sram cell clock drivers
    foreach side {max min} {
      set total 0.0
      foreach driver $drivers {
        set total [expr {$total + [get_property $driver arrival_${side}_rise]}]
      }
      set mean [expr {$total / [llength $drivers]}]
      dict set leads $name $side [expr {$mean - [get_property $clock arrival_${side}_rise]}]
    }
  }
  return $leads
}

# STATE
# The worst setup and hold slack over all corners, and every lead's distance
# outside its window.
proc lead_deficits {} {
  global lead_windows
  set deficits {}
  dict for {sram by_side} [sram_leads] {
    dict for {side lead} $by_side {
      lassign [dict get $lead_windows $side] low high
      dict set deficits "$sram $side" [expr {max(0.0, $low - $lead, $lead - $high)}]
    }
  }
  return $deficits
}

proc timing_state {} {
  return [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] leads [lead_deficits]]
}

# A state is no worse when neither worst slack falls below its margin or
# below where it stood, and no lead moves further outside its window.
proc no_worse {before after} {
  global setup_margin hold_margin
  foreach side {setup hold} margin [list $setup_margin $hold_margin] {
    set floor [expr {min([dict get $before $side], $margin) - 0.05}]
    if {[dict get $after $side] < $floor} {
      return 0
    }
  }
  dict for {key deficit} [dict get $after leads] {
    if {$deficit > [dict get $before leads $key] + 0.05} {
      return 0
    }
  }
  return 1
}

proc report_state {label state} {
  set leads [dict get $state leads]
  set outside [llength [lmap {key deficit} $leads { if {$deficit > 0} { set key } else continue }]]
  utl::info FLW 1015 [format "%s: setup %.2f ps, hold %.2f ps, %d SRAM leads outside their windows." \
    $label [dict get $state setup] [dict get $state hold] $outside]
  dict for {sram lead} [sram_leads] {
    utl::info FLW 1019 [format "%s leads by %.1f ps late at the slow corner, %.1f ps early at the fast corner." \
      $sram [dict get $lead max] [dict get $lead min]]
  }
}

# CANDIDATES
# For an endpoint, the cells whose flavor moves its slack the right way:
# on the data path and the launching register, faster for setup and slower
# for hold, the launch clock stages the same way, and the capture clock
# stages the other way. Stages shared by both clock paths cancel out. Each
# candidate is a cell and a step through the flavors.
proc endpoint_candidates {end_pin side} {
  set path [lindex [find_timing_paths -to $end_pin -path_delay $side -endpoint_path_count 1 -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set data_step [expr {$side eq "max" ? 1 : -1}]
  set capture [cell_of $end_pin]
  set data_cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![is_port $pin]} {
      dict set data_cells [get_full_name [cell_of $pin]] [cell_of $pin]
    }
  }
  dict unset data_cells [get_full_name $capture]
  set candidates {}
  foreach cell [dict values $data_cells] {
    lappend candidates [list $cell $data_step]
  }
  lappend candidates [list $capture 1] [list $capture -1]

  set start [get_property $path startpoint]
  set launch_chain {}
  if {![is_port $start]} {
    set launch_clock [clock_pin_of [cell_of $start]]
    if {[llength $launch_clock] == 1} {
      set launch_chain [clock_chain $launch_clock]
    }
  }
  set capture_chain [clock_chain [clock_pin_of $capture]]
  dict for {name cell} [local_stages $launch_chain] {
    if {![dict exists $capture_chain $name]} {
      lappend candidates [list $cell $data_step]
    }
  }
  dict for {name cell} [local_stages $capture_chain] {
    if {![dict exists $launch_chain $name]} {
      lappend candidates [list $cell [expr {-$data_step}]]
    }
  }
  return $candidates
}

# An SRAM whose lead is too long gets a later clock, one with too short a
# lead an earlier one, through any stage of its clock path. A stage that it
# shares moves other registers too, which the state check weighs.
proc sram_candidates {sram too_long} {
  global srams
  set candidates {}
  foreach cell [dict values [local_stages [clock_chain [lindex [dict get $srams $sram] 1]]]] {
    lappend candidates [list $cell [expr {$too_long ? -1 : 1}]]
  }
  return $candidates
}

# ITEMS
# What is still short of its margin, worst first: setup and hold endpoints
# by their slack below the margin, SRAM leads by their distance outside the
# window.
proc open_items {skipped} {
  global setup_margin hold_margin
  set items {}
  foreach side {max min} margin [list $setup_margin $hold_margin] {
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set key "$side [get_full_name $pin]"
      if {$key ni $skipped} {
        lappend items [list [expr {$margin - [get_property $path slack]}] $side $pin $key]
      }
    }
  }
  dict for {key deficit} [lead_deficits] {
    if {$deficit > 0 && "lead $key" ni $skipped} {
      lappend items [list $deficit lead $key "lead $key"]
    }
  }
  return [lsort -real -decreasing -index 0 $items]
}

proc item_value {kind target} {
  if {$kind eq "lead"} {
    return [expr {-[dict get [lead_deficits] $target]}]
  }
  return [get_property $target slack_$kind]
}

# REPAIR
# Each round lists the open items, worst first, and takes them in turn. For
# an item that an earlier swap has not already mended, every candidate swap
# is timed on the item alone, and the one that helps it most and leaves the
# whole state no worse is kept. An item that no swap helps is set aside.
proc item_short {kind target} {
  global setup_margin hold_margin
  set value [item_value $kind $target]
  return [expr {$kind eq "lead" ? $value < 0.0 : $value < ($kind eq "max" ? $setup_margin : $hold_margin)}]
}

set skipped {}
set swaps 0
set state [timing_state]
report_state "Before the flavor round" $state
for {set round 1} {$round <= 10} {incr round} {
  set items [open_items $skipped]
  if {![llength $items]} {
    break
  }
  foreach item $items {
    lassign $item deficit kind target key
    if {![item_short $kind $target]} {
      continue
    }
    if {$kind eq "lead"} {
      lassign $target sram side
      set too_long [expr {[dict get [sram_leads] $sram $side] > [lindex [dict get $lead_windows $side] 1]}]
      set candidates [sram_candidates $sram $too_long]
    } else {
      set candidates [endpoint_candidates $target $kind]
    }
    set before [item_value $kind $target]
    set trials {}
    foreach candidate $candidates {
      lassign $candidate cell step
      set original [lindex [get_lib_cells -of_objects $cell] 0]
      set swapped [flavor_swap $cell $step]
      if {$swapped eq ""} {
        continue
      }
      replace_cell $cell $swapped
      set gain [expr {[item_value $kind $target] - $before}]
      replace_cell $cell $original
      if {$gain > 0.1} {
        lappend trials [list $gain $cell $original $swapped]
      }
    }
    set best ""
    foreach trial [lsort -real -decreasing -index 0 $trials] {
      lassign $trial gain cell original swapped
      replace_cell $cell $swapped
      set after [timing_state]
      if {[no_worse $state $after]} {
        set best $trial
        set state $after
        break
      }
      replace_cell $cell $original
    }
    if {$best eq ""} {
      lappend skipped $key
      utl::info FLW 1016 [format "No flavor swap helps %s (%.2f ps short)." $key $deficit]
      continue
    }
    lassign $best gain cell original swapped
    incr swaps
    utl::info FLW 1017 [format "%s: %s from %s to %s, %+.2f ps." $key [get_full_name $cell] \
      [get_name $original] [get_name $swapped] $gain]
  }
}
report_state "After $swaps flavor swaps" $state
foreach item [open_items {}] {
  lassign $item deficit kind target key
  utl::warn FLW 1018 [format "%s stays %.2f ps short." $key $deficit]
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
