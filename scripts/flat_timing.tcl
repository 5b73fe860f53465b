set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out [file normalize $::env(FLAT_OUT)]
set hold_limit $::env(FLAT_HOLD_LIMIT)
set unannotated_limit 10 ;# driven nets without parasitics

# Setup is judged at SS and hold at SS and FF, as the specification's budgets
# state. Setup at FF is reported only.
set judged [expr {$corner eq "SS" ? {setup hold} : {hold}}]

# CLOCK LIMITS (ps)
# A tile crossing gets one period, and the 10% between the tile's output and
# input budgets (89 ps) covers the channel wire, the skew between the two ends
# and derates. Half of it goes to skew between tiles' mean arrivals, a quarter
# to the offset of the top's registers from the tiles' mean, so that a top
# register and any tile stay 67 ps apart at most, and 22 ps remain for the
# wire and derates.
set period 888.8
set crossing_gap [expr {0.10 * $period}]
set tile_skew_limit [expr {0.50 * $crossing_gap}]
set top_offset_limit [expr {0.25 * $crossing_gap}]

# Inside a tile, the registers of every copy stay within the same bar as the
# tiles among themselves. The tile's own timing covers its internal paths, so
# this bar only catches a copy whose tree lost its parasitics or its balance.
set tile_spread_limit $tile_skew_limit

# The SRAM clocks are hung 60 ps ahead of the registers that drive their
# inputs, at SS where the tree was balanced, for hold margin against the
# SRAMs' 50 ps hold time. At SS the lead must come within the top offset's
# tolerance of that. At every corner it must stay positive and at most the
# crossing gap, which bounds what the SRAM input paths lose from their period.
set sram_lead_design 60.0
if {$corner eq "SS"} {
  set sram_lead_range [list [expr {$sram_lead_design - $top_offset_limit}] [expr {$sram_lead_design + $top_offset_limit}]]
} else {
  set sram_lead_range [list 0.0 $crossing_gap]
}

file mkdir $out
set result [open $out/result.tsv w]
set refused 0
set started [clock seconds]

proc record {args} {
  puts $::result [join $args \t]
  flush $::result
}

proc refuse {message} {
  record cannot $message
  puts "CANNOT RUN: $message"
  incr ::refused
}

proc stop {message} {
  refuse $message
  record status cannot
  record end
  close $::result
  exit 2
}

proc ps {time} {
  return [format %.1f $time]
}

# The output of a reading command goes to the log, and its warnings are
# returned. An error stops the session.
proc quietly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "[lindex $args 0] [lindex $args end]: $message"
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc need {file what} {
  if {$file eq "" || ![file readable $file]} {
    stop "no $what ($file)"
  }
}

proc stage {name} {
  puts [format "== %s at %d s" $name [expr {[clock seconds] - $::started}]]
}

# The tile copy that holds an instance or pin, or top.
proc region {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile] && [dict exists $::tile_cells $tile]} {
    return $tile
  }
  return top
}

proc instance_of {name} {
  return [string range $name 0 [string last / $name]-1]
}

# LIBERTY
foreach library $::env(FLAT_LIBS) {
  need $library "Liberty file"
  foreach line [quietly read_liberty $library] {
    if {![string match "Warning 1212: * timing group from output port." $line]} {
      refuse $line
    }
  }
}
stage liberty

# NETLISTS AND LINK
if {$level eq "top"} {
  set design xte_top
  set netlists [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)]
} else {
  set design xte_tile
  set netlists [list $::env(FLAT_TILE_NETLIST)]
}
foreach netlist $netlists {
  need $netlist netlist
  foreach line [quietly read_verilog $netlist] {
    refuse $line
  }
}
foreach line [quietly link_design $design] {
  refuse $line
}

set tiles {}
set tile_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "xte_tile"} {
    lappend tiles [get_full_name $cell]
    dict set tile_cells [get_full_name $cell] 0
  }
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked $name
  }
  set tile [region $name]
  if {$tile ne "top"} {
    dict incr tile_cells $tile
  }
}
if {[llength $unlinked]} {
  refuse "[llength $unlinked] instances without a Liberty cell: [lrange $unlinked 0 9]"
}
if {$level eq "top"} {
  if {[llength $tiles] != 8} {
    refuse "xte_top holds [llength $tiles] xte_tile instances, not 8"
  }
  if {[llength [lsort -unique [dict values $tile_cells]]] != 1} {
    refuse "tile instances differ in cell count: $tile_cells"
  }
  puts "linked xte_top with [llength $tiles] tiles of [lindex [dict values $tile_cells] 0] cells each"
}
stage link

# PARASITICS
proc read_parasitics {file path} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/"} {
    stop "$file divides names by '$divider'"
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  foreach line [quietly read_spef {*}$options $file] {
    # A tile port that the top leaves open (the last tile's stream outputs)
    # has no net outside the tile to join.
    if {[regexp {^Warning 1655: .*, (\S+) not connected to net (u_tile_\d+)/\S+\.$} $line -> port tile]} {
      set pin [sta::find_pin $tile/$port]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        continue
      }
    }
    refuse $line
  }
}

proc read_all_parasitics {} {
  global level corner tiles
  set tile_file [string map [list CORNER $corner] $::env(FLAT_TILE_SPEF)]
  need $tile_file "tile parasitics"
  if {$level eq "tile"} {
    read_parasitics $tile_file ""
    return
  }
  set top_file [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
  need $top_file "top parasitics"
  read_parasitics $top_file ""
  set annotated [expr {$::env(FLAT_TILE_SPEF_INSTANCES) eq "" ? $tiles : $::env(FLAT_TILE_SPEF_INSTANCES)}]
  foreach tile $tiles {
    if {$tile in $annotated} {
      read_parasitics $tile_file $tile
    } else {
      refuse "no parasitics read for $tile"
    }
  }
}

read_all_parasitics
stage parasitics

# Drivers whose output is left open (the tree's dummy loads, unused outputs)
# have no net to extract and are counted apart.
proc count_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    stop "cannot read report_parasitic_annotation"
  }
  set open_drivers 0
  set unannotated {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr open_drivers
      continue
    }
    lappend unannotated $name
  }
  return [list $unannotated $open_drivers]
}

lassign [count_unannotated] unannotated open_drivers
puts "parasitics: [llength $unannotated] driven nets without them, $open_drivers open drivers"
record unannotated [llength $unannotated] $open_drivers
if {[llength $unannotated] > $unannotated_limit} {
  refuse "[llength $unannotated] drivers without parasitics (limit $unannotated_limit): [lrange $unannotated 0 9]"
} elseif {[llength $unannotated]} {
  puts "without parasitics: $unannotated"
}

# CONSTRAINTS
# The SDCs place port budgets at the mean clock arrival, which they measure
# only once the tree is declared built. In the flat design that mean takes in
# the tiles' registers too.
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach file $::env(FLAT_SDC) {
  need $file SDC
  foreach line [quietly source $file] {
    refuse "$file: $line"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

# The mode SDCs must carry the specification's 5% OCV, early and late, on
# cells and nets. The timer writes a derate that is equal for both without a
# type.
write_sdc -digits 4 $out/session.sdc
set derates {}
foreach line [split [read [set sdc_file [open $out/session.sdc]]] \n] {
  if {![string match "set_timing_derate *" $line] || [string match {*\[*} $line]} {
    continue
  }
  set types [regexp -all -inline -- {-(?:cell_delay|net_delay|cell_check)} $line]
  if {![llength $types]} {
    set types {-cell_delay -net_delay}
  }
  if {[regexp -- {-(early|late)\s+(\S+)} $line -> side factor]} {
    foreach type $types {
      dict set derates $type $side $factor
    }
  }
}
close $sdc_file
foreach type {-cell_delay -net_delay} {
  foreach side {early late} bound {0.95 1.05} {
    if {![dict exists $derates $type $side]} {
      refuse "no $side derate on [string range $type 1 end] in the SDC"
    } elseif {($side eq "early" && [dict get $derates $type $side] > $bound) || ($side eq "late" && [dict get $derates $type $side] < $bound)} {
      refuse "$side derate on [string range $type 1 end] is [dict get $derates $type $side], not $bound"
    }
  }
}
record derates $derates
stage constraints

# The SDCs measure the mean clock arrival, which needs the parasitics, but a
# load set after them is timed wrongly until they are read again.
read_all_parasitics
stage "parasitics again"

# SLACK
set failed {}
set limits [dict create setup 0.0 hold $hold_limit]
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  set verdict [expr {$check in $judged ? "judged" : "reported"}]
  record check $check [ps $worst] [ps $total] $violations $verdict
  puts [format "%s: worst %s ps, TNS %s ps, %d endpoints violated (%s)" $check [ps $worst] [ps $total] $violations $verdict]
  if {$check in $judged && $worst < [dict get $limits $check]} {
    lappend failed "$check [ps $worst] ps against [dict get $limits $check] ps"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# Worst slack at the register inputs of the tiles and of the top, to set the
# tiles against the tile alone.
if {$level eq "top"} {
  set part_worst {}
  foreach pin [all_registers -data_pins] {
    set part [expr {[region [get_full_name $pin]] eq "top" ? "top" : "tiles"}]
    foreach side {max min} check {setup hold} {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && $slack < 1e9 &&
          (![dict exists $part_worst $part $check] || $slack < [dict get $part_worst $part $check])} {
        dict set part_worst $part $check $slack
      }
    }
  }
  dict for {part worst} $part_worst {
    dict for {check slack} $worst {
      record part $part $check [ps $slack]
    }
  }
}
stage slack

# CLOCK ARRIVALS
# A register's latency is taken midway between its early and late arrival at
# its active edge, as the port budgets count it. Clock gates are no sinks.
set latency {}
set groups {}
set unclocked {}
set srams {}
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tclock\tgroup\tarrival_ps"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [instance_of $name]
  if {[dict exists $latency $instance]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict size $times]} {
    lappend unclocked $name
    continue
  }
  set clock [lindex [dict keys $times] 0]
  set time [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
  dict set latency $instance $time
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    dict set srams $instance [$pin instance]
    puts $arrivals [join [list $name $clock sram [ps $time]] \t]
    continue
  }
  if {$level eq "tile"} {
    set group xte_tile
  } else {
    set group [region $instance]
    if {$group eq "top"} {
      set group "top $clock"
    } elseif {$clock ne "core_clk"} {
      set group "$group $clock"
    }
  }
  dict lappend groups $group $time
  puts $arrivals [join [list $name $clock $group [ps $time]] \t]
}
close $arrivals
if {[llength $unclocked]} {
  lappend failed "[llength $unclocked] registers without a clock"
  puts "without a clock: [lrange $unclocked 0 19]"
}

proc spread {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc judge {name value low high} {
  set verdict [expr {$value >= $low && $value <= $high ? "pass" : "fail"}]
  record clock $name [ps $value] [ps $low] [ps $high] $verdict
  puts $::clocks [format "%-28s %8.1f   %8.1f to %.1f   %s" $name $value $low $high $verdict]
  if {$verdict eq "fail"} {
    lappend ::failed "clock $name [ps $value] ps outside [ps $low] to [ps $high]"
  }
}

set clocks [open $out/clocks.rpt w]
puts $clocks "CLOCK INSERTION, $mode at $corner (ps, midway between early and late arrival)"
puts $clocks [format "%-18s %6s %8s %8s %8s %8s" group count min mean max spread]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [spread [dict get $groups $group]] count mean low high
  record insertion $group $count [ps $low] [ps $mean] [ps $high]
  puts $clocks [format "%-18s %6d %8.1f %8.1f %8.1f %8.1f" $group $count $low $mean $high [expr {$high - $low}]]
}

# SRAM clocks against the registers that drive their inputs.
set leads {}
puts $clocks "\nSRAM CLOCKS (ps)"
puts $clocks [format "%-28s %8s %10s %10s %6s" sram clock registers lead count]
foreach sram [lsort [dict keys $srams]] {
  set inputs [get_pins -of_objects [dict get $srams $sram] -filter "direction == input"]
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set instance [instance_of [get_full_name $start]]
    if {$instance ne $sram && [dict exists $latency $instance]} {
      lappend drivers [dict get $latency $instance]
    }
  }
  lassign [spread $drivers] count mean
  if {!$count} {
    refuse "no register drives the inputs of $sram"
    continue
  }
  set lead [expr {$mean - [dict get $latency $sram]}]
  dict set leads $sram $lead
  record sram $sram [ps [dict get $latency $sram]] [ps $mean] [ps $lead] $count
  puts $clocks [format "%-28s %8.1f %10.1f %10.1f %6d" $sram [dict get $latency $sram] $mean $lead $count]
}

puts $clocks "\nCLOCK FIGURES (ps)"
puts $clocks [format "%-28s %8s   %-16s   %s" figure value limits verdict]
if {$level eq "tile"} {
  lassign [spread [dict get $groups xte_tile]] count mean low high
  judge "spread xte_tile" [expr {$high - $low}] 0.0 $tile_spread_limit
} else {
  set means {}
  foreach tile $tiles {
    if {![dict exists $groups $tile]} {
      refuse "no clocked register in $tile"
      continue
    }
    lassign [spread [dict get $groups $tile]] count mean low high
    dict set means $tile $mean
    judge "spread $tile" [expr {$high - $low}] 0.0 $tile_spread_limit
  }
  if {[dict size $means] && [dict exists $groups "top core_clk"]} {
    set values [dict values $means]
    lassign [spread $values] count tiles_mean low high
    judge "skew between tiles" [expr {$high - $low}] 0.0 $tile_skew_limit
    lassign [spread [dict get $groups "top core_clk"]] count top_mean
    judge "top offset from tiles" [expr {$top_mean - $tiles_mean}] [expr {-$top_offset_limit}] $top_offset_limit
  } else {
    refuse "no core_clk registers at the top or in the tiles"
  }
  dict for {sram lead} $leads {
    judge "lead $sram" $lead {*}$sram_lead_range
  }
}
stage "clock arrivals"

# BOUNDARY PATHS
# A path across a tile's edge passes the leaf pins on the far side of one of
# its pins: the loads inside the tile for an input, outside it for an output.
# The worst path through each such pin is read from the timed graph, which
# avoids a filtered search for each tile.
# The pin's slack property has the timer find the requireds up to it, which
# the path's own slack needs.
proc worst_through {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || $slack > 1e9} {
    return {}
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {
    return {}
  }
  return [list $slack [get_full_name [[$path start_path] pin]] [sta::time_sta_ui [$path slack]]]
}

if {$level eq "top"} {
  set crossing {}
  set worst_by_tile {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[$pin net] eq "NULL"} {
        continue
      }
      set into [expr {[get_property $pin direction] eq "input"}]
      set far {}
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf] || ![$other is_load] || [sta::is_clock $other]} {
          continue
        }
        if {$into == ([region [get_full_name $other]] eq $tile)} {
          lappend far $other
        }
      }
      $pins finish
      foreach other $far {
        set through [get_full_name $other]
        # A load in the next tile is counted from that tile's input.
        if {!$into && [region $through] ne "top"} {
          continue
        }
        foreach side {max min} {
          set found [worst_through $other $side]
          if {![llength $found]} {
            continue
          }
          lassign $found slack start path_slack
          if {abs($slack - $path_slack) > 0.05} {
            refuse "slack through $through reads $slack ps, its worst path $path_slack ps"
          }
          set from [region $start]
          set category [expr {!$into ? "tile_to_top" : $from eq "top" ? "top_to_tile" : "tile_to_tile"}]
          dict lappend crossing [list $category $side] [list $slack $start $through]
          set key [list $tile [expr {$into ? "in" : "out"}] $side]
          if {![dict exists $worst_by_tile $key] || [dict get $worst_by_tile $key] > $slack} {
            dict set worst_by_tile $key $slack
          }
        }
      }
    }
  }
  stage "crossing paths"

  set boundary [open $out/boundary.rpt w]
  puts $boundary "WORST CROSSING PATHS, $mode at $corner (ps, start -> pin across the edge)"
  foreach category {top_to_tile tile_to_tile tile_to_top} {
    foreach side {max min} check {setup hold} {
      set key [list $category $side]
      set found [lsort -real -index 0 [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : {}}]]
      if {![llength $found]} {
        record boundary $category $check - 0
        puts $boundary "$category $check: no paths"
        continue
      }
      record boundary $category $check [ps [lindex $found 0 0]] [llength $found]
      puts $boundary [format "%s %s: %d pins, worst %.1f" $category $check [llength $found] [lindex $found 0 0]]
      foreach path [lrange $found 0 4] {
        lassign $path slack start through
        puts $boundary [format "  %8.1f  %s -> %s" $slack $start $through]
      }
    }
  }

  puts $boundary "\nWORST SLACK BY TILE (ps)"
  puts $boundary [format "%-9s %9s %9s %9s %9s" tile "in setup" "in hold" "out setup" "out hold"]
  foreach tile $tiles {
    set row {}
    foreach direction {in out} {
      foreach side {max min} {
        set key [list $tile $direction $side]
        lappend row [expr {[dict exists $worst_by_tile $key] ? [ps [dict get $worst_by_tile $key]] : "-"}]
      }
    }
    record tile_slack $tile {*}$row
    puts $boundary [format "%-9s %9s %9s %9s %9s" $tile {*}$row]
  }

  # The worst crossing path of each kind, in full.
  foreach category {top_to_tile tile_to_tile tile_to_top} {
    foreach side {max min} check {setup hold} {
      set key [list $category $side]
      if {![dict exists $crossing $key]} {
        continue
      }
      lassign [lindex [lsort -real -index 0 [dict get $crossing $key]] 0] slack start through
      puts $boundary "\n[string toupper "$category $check"]"
      sta::redirect_string_begin
      report_checks -from [sta::find_pin $start] -through [sta::find_pin $through] -path_delay $side -format full_clock_expanded -digits 1
      puts $boundary [sta::redirect_string_end]
    }
  }
  close $boundary
  stage "crossing reports"
}
close $clocks

# SCAN ENABLE
# No step of the flow or of sign-off bounds the delay from scan_en to the scan
# flops and clock gates, since both modes hold it by case analysis. It is
# measured here from the port, with the case value lifted at the end of the
# functional session, and reported without a limit.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  sta::worst_slack_cmd max
  foreach kind {flop gate} pattern {SDF* ICG*} {
    set worst -1.0
    set worst_pin -
    set reached 0
    set cells [get_cells -hierarchical -filter "ref_name =~ $pattern"]
    foreach cell $cells {
      set pin [get_pins [get_full_name $cell]/SE]
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
      if {$path eq "NULL" || [get_full_name [[$path start_path] pin]] ne "scan_en"} {
        continue
      }
      incr reached
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$arrival > $worst} {
        set worst $arrival
        set worst_pin [get_full_name $pin]
      }
    }
    if {!$reached} {
      refuse "scan_en reaches no $kind"
    }
    record scan_enable $kind [ps $worst] $worst_pin $reached [llength $cells]
  }
  stage "scan enable"
}

# VERDICT
foreach finding $failed {
  record fail $finding
  puts "FAIL: $finding"
}
if {$refused} {
  record status cannot
} elseif {[llength $failed]} {
  record status fail
} else {
  record status pass
}
record end
close $result
exit [expr {$refused ? 2 : [llength $failed] ? 1 : 0}]
