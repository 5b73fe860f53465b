# CLOCK LEAF BUFFERS
# Leaf buffers farther than the given reach from the center of the registers
# that they drive, counted with the worst distance in um.
proc report_leaf_buffers {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set distant 0
  set worst 0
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
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sum_x / [llength $sinks])
      + abs(([$box yMin] + [$box yMax]) / 2 - $sum_y / [llength $sinks])}]
    if {$distance > $reach} {
      incr distant
      set worst [expr {max($worst, $distance)}]
    }
  }
  utl::info FLW 979 [format "%d clock leaf buffers stand farther than %.0f um from their registers, the farthest %.1f um." \
    $distant $reach_um [ord::dbu_to_microns $worst]]
}
