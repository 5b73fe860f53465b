set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height 0.27
set row_count [llength [$block getRows]]

# STREAM PINS
# Inputs are ranked del, cur, thru from the south, so the samples that feed the
# products sit beside the low accumulator bits. Each output takes the height of
# its input twin.
set ranks {del 0 cur 1 thru 2}
set streams {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(del|cur|thru)_in_([a-z]+)(?:\[([0-9]+)\])?$} $name -> stream bus bit]} {
    continue
  }
  if {$bit eq ""} {
    set bit 0
  }
  regsub {_in_} $name {_out_} twin
  lappend streams [list [dict get $ranks $stream] $bus $bit $name $twin]
}
set streams [lsort -integer -index 2 $streams]
set streams [lsort -index 1 $streams]
set streams [lsort -integer -index 0 $streams]

set stream_count [llength $streams]
set index 0
foreach entry $streams {
  lassign $entry rank bus bit input output
  set row [expr {int(($index + 0.5) * $row_count / $stream_count)}]
  set y [expr {$core_bottom + ($row + 0.5) * $row_height}]
  place_pin -pin_name $input -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer M4 -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# NORTH PINS
# Wanted positions as fractions of the width. The clock sits at the center, the
# drain bus above the first lag column and each scan pair above its chain's
# quarter of the tile, entering on the west side and leaving on the east side.
set wanted {}
lappend wanted [list core_clk 0.50]
lappend wanted [list rst_n 0.47]
lappend wanted [list scan_en 0.53]
lappend wanted [list drain_shift 0.44]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend wanted [list "drain_data\[$bit\]" [expr {0.08 + 0.22 * $bit / 31.0}]]
}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend wanted [list "scan_in\[$chain\]" [expr {0.25 * $chain + 0.06}]]
  lappend wanted [list "scan_out\[$chain\]" [expr {0.25 * $chain + 0.19}]]
}

# Snap each pin to an M5 track at least three tracks from its west neighbour.
set track_pitch 0.048
set track_offset 0.012
set pin_gap 3
set last_track -100
foreach entry [lsort -real -index 1 $wanted] {
  lassign $entry name fraction
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 901 "North pin $name is missing from the netlist."
  }
  set track [expr {max(int(round(($fraction * $die_width - $track_offset) / $track_pitch)), $last_track + $pin_gap)}]
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set last_track $track
}

# Every pin must have been placed above, so none is left to the pin placer.
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    utl::error FLW 902 "Pin [$bterm getName] has no place in the tile floorplan."
  }
}
