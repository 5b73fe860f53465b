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
