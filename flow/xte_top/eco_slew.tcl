source [file join [file dirname [info script]] eco_round.tcl]

# SLEW REPAIR ON THE EXTRACTED ROUTES
# repair_design times each wire from its own placement estimate, so it misses
# a route's detours: a NAND2x1 driving 34 um of routed wire read 323.7 ps at
# its load on the extraction, and repair_design left it as it was. Instead,
# the driver of every load over 95% of the limit gets the next stronger cell
# of its function and Vt until the load reads under that figure. A resized
# driver keeps its net's extracted wire, so each step is timed on the route.
set slew_limit [sta::max_slew_check_limit]
set slew_target [expr {0.95 * $slew_limit}]
utl::info FLW 1010 [format "Slew limit %.1f ps, target %.1f ps." $slew_limit $slew_target]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set drivers {}
foreach load [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $load slew_max]
  if {$slew eq "" || $slew <= $slew_target} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 1011 [format "%s reads %.1f ps and has no single driving cell pin." [get_full_name $load] $slew]
    continue
  }
  dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name [get_nets -of_objects $load]]
}

set dont_use $::env(DONT_USE_CELLS)
dict for {name net_name} $drivers {
  set inst [get_cells $name]
  set cell [get_lib_cells -of_objects $inst]
  set cell_name [get_name $cell]
  if {![regexp {^(\w+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(\w+)$} $cell_name -> family size fraction flavor]} {
    utl::warn FLW 1012 "$name ($cell_name) has no drive size in its name and keeps its cell."
    continue
  }
  set strength [expr {$size + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set stronger {}
  foreach equivalent [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
    set equivalent_name [get_name $equivalent]
    if {[lsearch -exact -index 1 $stronger $equivalent_name] >= 0 || ![sta::equiv_cells $cell $equivalent]} {
      continue
    }
    regexp {x([0-9]+)(p[0-9]+)?f?_ASAP7} $equivalent_name -> size fraction
    set equivalent_strength [expr {$size + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $equivalent_name]} {
        set barred 1
      }
    }
    if {!$barred && $equivalent_strength > $strength} {
      lappend stronger [list $equivalent_strength $equivalent_name $equivalent]
    }
  }
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  set before $worst
  set chosen $cell_name
  foreach candidate [lsort -real -index 0 $stronger] {
    if {$worst <= $slew_target} {
      break
    }
    lassign $candidate strength chosen equivalent
    replace_cell $inst $equivalent
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  utl::info FLW 1013 [format "%s on %s: %s to %s, worst load %.1f to %.1f ps." \
    $name $net_name $cell_name $chosen $before $worst]
  if {$worst > $slew_target} {
    utl::warn FLW 1014 [format "%s leaves %s at %.1f ps, with no stronger cell of its kind allowed." $name $net_name $worst]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

finish_eco_round
