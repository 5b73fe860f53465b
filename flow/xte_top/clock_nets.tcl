# The clock nets whose loads span the most, and their slowest load at SS, as
# a record of what the tree and its edits leave for the route.
proc report_long_clock_nets {count} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set points {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y]
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      } else {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend nets [list [$net getName] $driver [expr {[llength $points] - 1}] [ord::dbu_to_microns $span] $worst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 3 $nets] 0 [expr {$count - 1}]] {
    lassign $entry name driver loads span worst
    utl::info FLW 1005 [format "Clock net %s from %s: %d loads over %.1f um, %.1f ps at the slowest load." $name $driver $loads $span $worst]
  }
}

# SLOW CLOCK NETS
# A clock net driven by a buffer whose slowest load reads over the given
# transition at SS on the current parasitics, and which has more than seven
# loads, is split by x into groups of at most seven, each behind a buffer
# like the driver at the group's center.
proc split_slow_clock_nets {slew_limit} {
  set block [ord::get_db_block]
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $worst > $slew_limit} {
      lappend slow_nets [list $net $driver $worst]
    }
  }

  set splits 0
  foreach entry $slow_nets {
    lassign $entry net driver worst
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
      utl::warn FLW 1003 [format "%s: %d loads, %.1f ps at the slowest, too few loads to split." [$net getName] $count $worst]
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
      set buffer [odb::dbInst_create $block [$driver getMaster] "clock_tree_split_[incr splits]"]
      set split_net [odb::dbNet_create $block "clock_tree_split_$splits"]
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
    utl::info FLW 1004 [format "%s: %d loads, %.1f ps at the slowest, split into %d groups." [$net getName] $count $worst $groups]
  }
  return $splits
}
