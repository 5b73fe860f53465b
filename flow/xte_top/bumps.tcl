source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# M9 STRAPS
set straps {}
foreach net_name {VDD VSS} {
  dict set straps $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# BUMP PADS
# The strap under each pad becomes a pin of its rail, and the pad feeds the
# rail at four points spaced along that strap. Sign-off takes these points as
# the supply's sources.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
}
set sources {VDD {} VSS {}}
set bump_count 0
for {set column 0} {$bump_x0 + $column * $bump_pitch + $bump_pad / 2 <= $die_width} {incr column} {
  for {set row 0} {$bump_y0 + $row * $bump_pitch + $bump_pad / 2 <= $die_height} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set points {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap left bottom right top
      set center [expr {($left + $right) / 2}]
      if {abs($center - $x) > $bump_pad / 2} {
        continue
      }
      set pin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $pin $m9 $left [expr {max($bottom, $y - $bump_pad / 2)}] $right [expr {min($top, $y + $bump_pad / 2)}]
      $pin setPlacementStatus FIRM
      foreach step {-3 -1 1 3} {
        set point_y [expr {$y + $step * $bump_pad / 8}]
        if {$point_y >= $bottom && $point_y <= $top} {
          lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $center] [ord::dbu_to_microns $point_y]]
        }
      }
    }
    if {![llength $points]} {
      utl::error FLW 970 "No $net_name strap under the bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]."
    }
    dict lappend sources $net_name [join $points ", "]
    incr bump_count
  }
}

set channel [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $channel
utl::info FLW 971 "Wrote the source points of [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps."
