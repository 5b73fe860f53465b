source [file join [file dirname [info script]] eco_round.tcl]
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

# SLOW CLOCK NETS
# Found on the extraction, before any edit. A clock net whose slowest load
# transition at SS exceeds half the library's 320 ps limit is split below.
set split_limit 160.0
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
  }
  if {$worst > $split_limit} {
    lappend slow_nets [list $net $worst]
  }
}

# SRAM CLOCK LEADS ON THE EXTRACTION
# The flat timing check holds each SRAM's lead over the registers that drive
# its inputs to 37.8 to 82.2 ps at SS and 0 to 88.9 ps at FF. The arrivals
# along each missing SRAM's register tree are noted here, on the extraction,
# for the choice of a new tap below.
set lead_windows {slow {37.8 82.2} fast {0.0 88.9}}
set sram_misses {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "xte_tile"} {
    continue
  }
  set name [$inst getName]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq ""} {
    utl::error FLW 933 "No clock net on $name."
  }
  set drivers {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend drivers $start
    }
  }
  if {![llength $drivers]} {
    utl::error FLW 934 "No register drives the inputs of $name."
  }
  set clock [pin_of $clock_iterm]
  set leads {}
  set missed 0
  dict for {corner window} $lead_windows {
    set registers [mean_arrival $drivers $corner]
    set lead [expr {$registers - [arrival $clock $corner]}]
    dict set leads $corner [list $registers $lead]
    lassign $window low high
    if {$lead < $low || $lead > $high} {
      set missed 1
    }
  }
  utl::info FLW 935 [format "%s leads its input registers by %.1f ps at SS and %.1f ps at FF." \
    $name [lindex [dict get $leads slow] 1] [lindex [dict get $leads fast] 1]]
  if {!$missed} {
    continue
  }

  # The branch head is the first cell of the SRAM's own chain of single-load
  # nets, and its input net is the tap on the register tree. The candidates
  # are the tap and the tree nets above it, up to the trunk.
  set head [$clock_iterm getInst]
  set net [$clock_iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [$net getITermCount] != 2} {
      break
    }
    set head $driver
    set net [[$head findITerm A] getNet]
  }
  set candidates {}
  for {set level 0} {$level < 4} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match core_clock_trunk_* [$driver getName]]} {
      break
    }
    set output [pin_of [$driver findITerm Y]]
    lappend candidates [list $net [arrival $output slow] [arrival $output fast]]
    set net [[$driver findITerm A] getNet]
  }
  lappend sram_misses [list $name $clock $drivers $head $leads $candidates]
}

# CLOCK NET SPLITS
# A net of more than seven loads is split by x into groups of at most seven,
# each behind a buffer like the driver at the group's center. One group alone
# would only add a stage ahead of every load. On R13 one drain clock net of 20
# loads over 218 um read 410 ps at its far loads, and split three ways it read
# 72.5 ps on placement parasitics.
set splits 0
foreach entry $slow_nets {
  lassign $entry net worst
  set driver [driver_of $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set groups [expr {($count + 6) / 7}]
  if {$groups < 2} {
    utl::warn FLW 928 [format "%s: %d loads, %.1f ps at the slowest, too few loads to split." [$net getName] $count $worst]
    continue
  }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "clock_eco_split_[incr splits]"]
    set split_net [odb::dbNet_create $block "clock_eco_split_$splits"]
    $split_net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 936 [format "%s: %d loads, %.1f ps at the slowest, split into %d groups." [$net getName] $count $worst $groups]
}

# SRAM TAPS
# A missing SRAM's branch head moves to a new tap buffer beside the driver of
# one candidate net, so that the branch wire loads the tap buffer alone and
# no tree net that clocks registers. On R13 the first ECO's taps hung their
# wires on tree nets and slowed the averaging unit's capture clock by 40 ps.
# Each candidate is timed with placement parasitics from its driver's output
# on, added to that output's extracted arrival. The nearest candidate that
# leads by at least 50 ps at SS is taken, and delay stages go ahead of the
# tap buffer while the lead stays above 70 ps. On R13 the branch of
# running[1], 143 um long, took about 100 ps at SS behind a BUFx12f tap
# buffer, so no tree net gave 60 ps without stages (47.6 ps from one net,
# 177.2 ps from the net above it).
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set taps 0
set pads 0
if {[llength $sram_misses]} {
  set_wire_rc -clock -layer M5
}

proc predicted_leads {clock output extracted leads} {
  estimate_parasitics -placement
  set predicted {}
  foreach corner {slow fast} {
    set branch_delay [expr {[mean_arrival [list $clock] $corner] - [arrival $output $corner]}]
    dict set predicted $corner [expr {[lindex [dict get $leads $corner] 0] - [dict get $extracted $corner] - $branch_delay}]
  }
  return $predicted
}

foreach miss $sram_misses {
  lassign $miss name clock drivers head leads candidates
  set head_input [$head findITerm A]
  set tap_net [$head_input getNet]
  $head_input disconnect
  set tap [odb::dbInst_create $block $tap_master "sram_clock_eco_tap_[incr taps]"]
  set branch [odb::dbNet_create $block "sram_clock_eco_tap_$taps"]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  $head_input connect $branch
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate net extracted_slow extracted_fast
    set driver [driver_of $net]
    set output [pin_of [$driver findITerm Y]]
    set extracted [dict create slow $extracted_slow fast $extracted_fast]
    [$tap findITerm A] connect $net
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED
    set predicted [predicted_leads $clock $output $extracted $leads]
    utl::info FLW 937 [format "%s tapped from %s: predicted lead %.1f ps at SS and %.1f ps at FF." \
      $name [$net getName] [dict get $predicted slow] [dict get $predicted fast]]
    if {[dict get $predicted slow] >= 50.0} {
      set chosen [list $net $output $extracted $predicted]
      break
    }
    [$tap findITerm A] disconnect
  }
  if {$chosen eq ""} {
    utl::error FLW 938 "No tree net below the trunk clocks $name early enough."
  }
  lassign $chosen net output extracted predicted
  set stages 0
  while {[dict get $predicted slow] > 70.0} {
    set input [$tap findITerm A]
    set feed [$input getNet]
    set pad [odb::dbInst_create $block $pad_master "sram_clock_eco_tap_pad_[incr pads]"]
    set padded [odb::dbNet_create $block "sram_clock_eco_tap_pad_$pads"]
    $padded setSigType CLOCK
    $input disconnect
    $input connect $padded
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $padded
    $pad setLocation {*}[$tap getLocation]
    $pad setPlacementStatus PLACED
    incr stages
    set predicted [predicted_leads $clock $output $extracted $leads]
  }
  utl::info FLW 939 [format "%s: branch head %s moves from %s to tap buffer %s on %s behind %d delay stages, predicted lead %.1f ps at SS and %.1f ps at FF." \
    $name [$head getName] [$tap_net getName] [$tap getName] [$net getName] $stages [dict get $predicted slow] [dict get $predicted fast]]
  foreach corner {slow fast} {
    lassign [dict get $lead_windows $corner] low high
    set lead [dict get $predicted $corner]
    if {$lead < $low || $lead > $high} {
      utl::warn FLW 929 [format "%s: predicted lead %.1f ps at %s lies outside %.1f to %.1f ps." $name $lead $corner $low $high]
    }
  }
}

finish_eco_round
