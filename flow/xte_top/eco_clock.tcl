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

# PARASITICS OF THE CHANGED NETS
# Every net is timed on the extraction except those whose wire the edits
# changed, which get placement parasitics: new nets, and nets that gained or
# lost a load more than 10 um from their driver. A net that only gained or
# lost a stage beside its driver keeps its extraction, since its wire stays.
# A read_spef with -corner drops every net that its file does not hold (R14:
# with only the changed nets read again, the setup WNS rose from -1.9 to
# +61.0 ps), so the extraction is written again with those nets' blocks
# taken from the estimate, in the extraction's units. Names are compared
# without the escapes of either file. Timed on the estimate alone, the top
# read -57.5 ps of setup at SS where its extraction reads -1.9 ps (R13).
proc time_changed_nets {} {
  global start_nets spef
  set block [ord::get_db_block]
  set_wire_rc -clock -layer M5
  set estimate_file $::env(RESULTS_DIR)/5_eco_estimate.spef
  estimate_parasitics -placement -spef_file $estimate_file
  set reach [ord::microns_to_dbu 10.0]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start_nets $name]} {
      set before [dict get $start_nets $name]
      set after [net_signature $net]
      if {$before eq $after} {
        continue
      }
      set driver [driver_of $net]
      if {$driver ne ""} {
        lassign [$driver getLocation] driver_x driver_y
        set moved {}
        foreach pin $after {
          if {$pin ni $before} {
            lappend moved $pin
          }
        }
        foreach pin $before {
          if {$pin ni $after} {
            lappend moved $pin
          }
        }
        set far 0
        foreach pin $moved {
          lassign [lrange $pin 3 4] x y
          if {[lindex $pin 0] eq [$driver getName] || abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            set far 1
          }
        }
        if {!$far} {
          continue
        }
      }
    }
    dict set changed [string map {\\ {}} $name] 1
  }
  foreach corner $::env(CORNERS) {
    set estimate [expr {[file exists $estimate_file] ? $estimate_file : "[file rootname $estimate_file]_$corner.spef"}]
    if {![file exists $estimate]} {
      utl::error FLW 923 "No estimate written for corner $corner ($estimate)."
    }

    # The estimate's blocks of those nets, in the extraction's units
    set estimates {}
    set input [open $estimate]
    set name ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> token total]} {
        set name [string map {\\ {}} $token]
        if {[dict exists $changed $name]} {
          set section ""
          dict set estimates $name [list "*D_NET $token [expr {$total * 1e-3}]"]
        } else {
          set name ""
        }
        continue
      }
      if {$name eq ""} {
        continue
      }
      if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        dict lappend estimates $name $line
        if {$section eq "END"} {
          set name ""
        }
        continue
      }
      set fields [split [string trim $line]]
      if {$section eq "CAP" && [llength $fields] >= 3} {
        set line [join [lreplace $fields end end [expr {[lindex $fields end] * 1e-3}]]]
      } elseif {$section eq "RES" && [llength $fields] == 4} {
        set line [join [lreplace $fields end end [expr {[lindex $fields end] * 1e3}]]]
      }
      dict lappend estimates $name $line
    }
    close $input
    if {[dict size $estimates] != [dict size $changed]} {
      utl::error FLW 921 "The estimate for corner $corner holds [dict size $estimates] of the [dict size $changed] changed nets."
    }

    # The extraction with those nets' blocks replaced
    set mixed_file $::env(RESULTS_DIR)/5_eco_mixed_$corner.spef
    set input [open $spef]
    set output [open $mixed_file w]
    set names {}
    set skip 0
    set replaced 0
    set in_header 1
    while {[gets $input line] >= 0} {
      if {[regexp {^\*D_NET (\S+) } $line -> token]} {
        set in_header 0
        set name [string map {\\ {}} [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]]
        set skip [dict exists $changed $name]
        incr replaced $skip
      } elseif {$in_header && [regexp {^(\*[0-9]+) (\S+)$} $line -> token name]} {
        dict set names $token $name
      }
      if {!$skip} {
        puts $output $line
      }
      if {$skip && [string match {\*END*} $line]} {
        set skip 0
      }
    }
    close $input
    dict for {name lines} $estimates {
      puts $output ""
      puts $output [join $lines \n]
    }
    close $output
    read_spef -corner $corner $mixed_file
    utl::info FLW 922 "Corner $corner: [dict size $changed] changed nets on placement parasitics ($replaced replaced), the rest on the extraction."
  }
}

# SLOW CLOCK NETS
# A clock net whose slowest load transition at SS exceeds half the library's
# 320 ps limit, and which has more than seven loads, is split by x into
# groups of at most seven, each behind a buffer like the driver at the
# group's center. One group alone would only add a stage ahead of every load.
# On R13 one drain clock net of 20 loads over 218 um read 410 ps at its far
# loads, and split three ways it read 72.5 ps on placement parasitics.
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
time_changed_nets

# SRAM CLOCK LEADS
# The flat timing check holds each SRAM's lead over the registers that drive
# its inputs to 37.8 to 82.2 ps at SS and 0 to 88.9 ps at FF. The leads are
# measured after the splits, since a split moves the drain's registers (R14:
# the snapshot buffer's lead fell from 57.0 to 14.7 ps at SS). The branch
# head is the first cell of an SRAM's own chain of single-load nets, and its
# input net is the tap on the register tree.
set lead_windows {slow {37.8 82.2} fast {0.0 88.9}}
set srams {}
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
  lappend srams [list $name [pin_of $clock_iterm] $drivers $head]
}

proc sram_leads {clock drivers} {
  set leads {}
  foreach corner {slow fast} {
    set registers [mean_arrival $drivers $corner]
    dict set leads $corner [list $registers [expr {$registers - [arrival $clock $corner]}]]
  }
  return $leads
}

# EARLY SRAM CLOCKS
# An SRAM that leads by more than 70 ps at SS gets one BUFx2 delay stage
# ahead of its branch head for each 20 ps over 60, as in the first round.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pads 0
set padded_srams 0
foreach sram $srams {
  lassign $sram name clock drivers head
  set leads [sram_leads $clock $drivers]
  utl::info FLW 935 [format "%s leads its input registers by %.1f ps at SS and %.1f ps at FF." \
    $name [lindex [dict get $leads slow] 1] [lindex [dict get $leads fast] 1]]
  set lead [lindex [dict get $leads slow] 1]
  if {$lead <= 70.0} {
    continue
  }
  set stages [expr {int(round(($lead - 60.0) / 20.0))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$head findITerm A]
    set feed [$input getNet]
    set pad [odb::dbInst_create $block $pad_master "sram_clock_eco_late_[incr pads]"]
    set padded [odb::dbNet_create $block "sram_clock_eco_late_$pads"]
    $padded setSigType CLOCK
    $input disconnect
    $input connect $padded
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $padded
    $pad setLocation {*}[$head getLocation]
    $pad setPlacementStatus PLACED
  }
  incr padded_srams
  utl::info FLW 918 [format "%s: %d delay stages ahead of %s." $name $stages [$head getName]]
}
if {$padded_srams} {
  time_changed_nets
}

# LATE SRAM CLOCKS
# An SRAM is late when it leads by less than 10 ps over the low end of its
# window at SS or FF, a margin for the new routes. Its branch head moves to a
# new tap buffer beside the driver of a tree net, the tap or one above it up
# to the trunk, so that the branch wire loads the tap buffer alone and no
# tree net that clocks registers. On R13 the first ECO's taps hung their
# wires on tree nets and slowed the averaging unit's capture clock. Each
# candidate is timed as the repair will be, the changed nets on placement
# parasitics and the rest on the extraction. A forecast from the estimate
# alone was 43 ps off (R14). The nearest candidate that leads by at least
# 50 ps at SS and 10 ps at FF is taken, and delay stages go ahead of the tap
# buffer while the lead stays above 70 ps at SS and 20 ps at FF, several at
# a time while it is far above. On R13 the branch of running[1], 143 um long,
# took about 100 ps at SS behind a BUFx12f tap buffer, so no tree net gave
# 60 ps without stages.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set late {}
foreach sram $srams {
  lassign $sram name clock drivers head
  set leads [sram_leads $clock $drivers]
  set missed 0
  dict for {corner window} $lead_windows {
    lassign $window low high
    if {[lindex [dict get $leads $corner] 1] < $low + 10.0} {
      set missed 1
    }
  }
  if {!$missed} {
    continue
  }
  set net [[$head findITerm A] getNet]
  set candidates {}
  for {set level 0} {$level < 4} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match core_clock_trunk_* [$driver getName]]} {
      break
    }
    lappend candidates $net
    set net [[$driver findITerm A] getNet]
  }
  lappend late [list $name $clock $drivers $head $candidates]
}

proc lead_of {leads corner} {
  return [lindex [dict get $leads $corner] 1]
}

set taps 0
foreach miss $late {
  lassign $miss name clock drivers head candidates
  set head_input [$head findITerm A]
  set tap_net [$head_input getNet]
  $head_input disconnect
  set tap [odb::dbInst_create $block $tap_master "sram_clock_eco_tap_[incr taps]"]
  set branch [odb::dbNet_create $block "sram_clock_eco_tap_$taps"]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  $head_input connect $branch
  set chosen ""
  foreach net $candidates {
    [$tap findITerm A] connect $net
    $tap setLocation {*}[[driver_of $net] getLocation]
    $tap setPlacementStatus PLACED
    time_changed_nets
    set leads [sram_leads $clock $drivers]
    utl::info FLW 937 [format "%s tapped from %s: lead %.1f ps at SS and %.1f ps at FF." \
      $name [$net getName] [lead_of $leads slow] [lead_of $leads fast]]
    if {[lead_of $leads slow] >= 50.0 && [lead_of $leads fast] >= 10.0} {
      set chosen $net
      break
    }
    [$tap findITerm A] disconnect
  }
  if {$chosen eq ""} {
    utl::error FLW 938 "No tree net below the trunk clocks $name early enough."
  }
  set stages 0
  while {[lead_of $leads slow] > 70.0 && [lead_of $leads fast] > 20.0} {
    set count [expr {max(1, int(([lead_of $leads slow] - 60.0) / 30.0))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      set input [$tap findITerm A]
      set feed [$input getNet]
      set pad [odb::dbInst_create $block $pad_master "sram_clock_eco_late_[incr pads]"]
      set padded [odb::dbNet_create $block "sram_clock_eco_late_$pads"]
      $padded setSigType CLOCK
      $input disconnect
      $input connect $padded
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $padded
      $pad setLocation {*}[$tap getLocation]
      $pad setPlacementStatus PLACED
    }
    incr stages $count
    time_changed_nets
    set leads [sram_leads $clock $drivers]
    utl::info FLW 917 [format "%s behind %d delay stages: lead %.1f ps at SS and %.1f ps at FF." \
      $name $stages [lead_of $leads slow] [lead_of $leads fast]]
  }
  utl::info FLW 939 [format "%s: branch head %s moves from %s to tap buffer %s on %s behind %d delay stages." \
    $name [$head getName] [$tap_net getName] [$tap getName] [$chosen getName] $stages]
}
time_changed_nets

foreach sram $srams {
  lassign $sram name clock drivers head
  set leads [sram_leads $clock $drivers]
  foreach corner {slow fast} {
    lassign [dict get $lead_windows $corner] low high
    set lead [lindex [dict get $leads $corner] 1]
    utl::info FLW 920 [format "%s leads its input registers by %.1f ps at %s after the clock edits." $name $lead $corner]
    if {$lead < $low || $lead > $high} {
      utl::warn FLW 929 [format "%s: lead %.1f ps at %s lies outside %.1f to %.1f ps." $name $lead $corner $low $high]
    }
  }
}
