source [file join [file dirname [info script]] eco_round.tcl]

# THIRD ROUND: REPAIR ON THE SECOND ROUND'S OWN EXTRACTION
# The second round timed the nets that it changed on placement parasitics,
# and its route left hold short at FF on the snapshot buffer's paths into the
# averaging unit, whose capture clock runs through clknet_leaf_25_core_clk,
# and on the inputs of running[1], whose SRAM clock came late, and setup
# short by about 1 ps on one clock gate's enable (R14). This round moves only
# the SRAM taps whose lead lies outside its window, times every net on the
# second round's extraction, and gives placement parasitics only to the nets
# that repair itself changes.
source /opt/signoff/sdc.tcl

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# SRAM TAPS OF THE SECOND ROUND
# The flat timing check holds each SRAM's lead over the registers that drive
# its inputs to 37.8 to 82.2 ps at SS and 0 to 88.9 ps at FF. The second
# round hung running[1] behind a delay stage and a tap buffer beside
# clkbuf_leaf_25_core_clk, forecast 57.8 ps at SS and 24.0 ps at FF with its
# new nets on placement parasitics, and its route gave -11.0 and -35.2 ps
# (R14): the route of every clock net moved, and the estimate of the new
# branch was short. A tap whose lead lies under its window here loses its
# delay stages, and if that is not enough its input moves to the input net
# of the tree buffer beside which it sits, which keeps the tap and its branch
# wire in place. Each step is forecast from the arrivals on the extraction:
# the tap's input is taken at the arrival of the pin that it joins, and its
# delay at its old input slew, which is faster than the new one, so the
# forecast is early by a few picoseconds.
set lead_windows {slow {37.8 82.2} fast {0.0 88.9}}
set block [ord::get_db_block]

proc inside_windows {leads margin} {
  global lead_windows
  dict for {corner window} $lead_windows {
    lassign $window low high
    set lead [dict get $leads $corner]
    if {$lead < $low + $margin || $lead > $high - $margin} {
      return 0
    }
  }
  return 1
}

proc format_leads {leads} {
  return [format "%.1f ps at SS and %.1f ps at FF" [dict get $leads slow] [dict get $leads fast]]
}

set tap_edits 0
foreach tap [$block getInsts] {
  if {![string match sram_clock_eco_tap_* [$tap getName]]} {
    continue
  }
  # The SRAM at the end of the tap's chain of single-load nets
  set sram ""
  set net [[$tap findITerm Y] getNet]
  while {$net ne "NULL" && [$net getITermCount] == 2} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {[[[$load getInst] getMaster] isBlock]} {
      set sram [$load getInst]
      set clock [pin_of $load]
      break
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  if {$sram eq ""} {
    utl::error FLW 974 "No SRAM clock at the end of [$tap getName]."
  }
  set drivers {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend drivers $start
    }
  }
  if {![llength $drivers]} {
    utl::error FLW 982 "No register drives the inputs of [$sram getName]."
  }
  set tap_pin [pin_of [$tap findITerm A]]
  set leads {}
  foreach corner {slow fast} {
    dict set leads $corner [expr {[mean_arrival $drivers $corner] - [arrival $clock $corner]}]
  }
  utl::info FLW 998 "[$sram getName] behind [$tap getName] leads its input registers by [format_leads $leads]."
  if {[inside_windows $leads 0.0]} {
    continue
  }

  # Its delay stages, from the tree net down
  set stages {}
  set feed [[$tap findITerm A] getNet]
  while {1} {
    set stage [driver_of $feed]
    if {$stage eq "" || ![string match sram_clock_eco_late_* [$stage getName]] || [$feed getITermCount] != 2} {
      break
    }
    set stages [linsert $stages 0 $stage]
    set feed [[$stage findITerm A] getNet]
  }
  set tree_buffer [driver_of $feed]

  # Forecasts: without the stages, and on the tree buffer's input net
  set options {}
  if {[llength $stages]} {
    set join [pin_of [[lindex $stages 0] findITerm A]]
    set forecast {}
    foreach corner {slow fast} {
      dict set forecast $corner [expr {[dict get $leads $corner] + [arrival $tap_pin $corner] - [arrival $join $corner]}]
    }
    lappend options [list $feed $forecast]
  }
  if {$tree_buffer ne "" && [string match BUF* [[$tree_buffer getMaster] getName]] && ![string match core_clock_trunk_* [$tree_buffer getName]]} {
    lassign [$tap getLocation] tap_x tap_y
    lassign [$tree_buffer getLocation] tree_x tree_y
    if {abs($tap_x - $tree_x) + abs($tap_y - $tree_y) <= [ord::microns_to_dbu 10.0]} {
      set join [pin_of [$tree_buffer findITerm A]]
      set forecast {}
      foreach corner {slow fast} {
        dict set forecast $corner [expr {[dict get $leads $corner] + [arrival $tap_pin $corner] - [arrival $join $corner]}]
      }
      lappend options [list [[$tree_buffer findITerm A] getNet] $forecast]
    }
  }
  set chosen ""
  foreach option $options {
    lassign $option net forecast
    utl::info FLW 999 "[$sram getName]: [$tap getName] on [$net getName] would lead by [format_leads $forecast]."
    if {$chosen eq "" && [inside_windows $forecast 5.0]} {
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 968 "[$sram getName]: no tap move brings the lead inside its window, and the tap stays."
    continue
  }
  [$tap findITerm A] disconnect
  foreach stage $stages {
    set output [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
  [$tap findITerm A] connect $chosen
  incr tap_edits
  utl::info FLW 969 "[$sram getName]: [$tap getName] moves to [$chosen getName], [llength $stages] delay stages removed."
}

# The edited nets keep their extraction: the removed stages sat beside the
# tree buffer, and the tap joins the tree buffer's input beside its pin.
if {$tap_edits} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
}
est::set_parasitics_src placement

# REPAIR
# Sizing only for setup, since the misses are small and buffering or pin
# swaps move wires that the extraction holds. The route of a round moves far
# more than its changed nets: of the 43,914 nets that the first round's
# route and the second's share, 25,403 came out of the second with other
# wires (R14). The margins, 8 ps for setup and 15 ps for hold, are kept for
# that drift.
set ::env(SETUP_SLACK_MARGIN) 8
set ::env(HOLD_SLACK_MARGIN) 15
repair_design_helper
if {[catch {repair_timing_helper -setup -max_passes $::env(XTE_SETUP_PASSES) -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal} message]} {
  utl::warn FLW 1001 "The setup repair stopped: $message."
}
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 1002 "The hold repair stopped: $message."
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

finish_eco_round
