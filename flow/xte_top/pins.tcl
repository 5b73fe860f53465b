source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# SAMPLE PINS
# Each sample input stands at the height of its tile 0 thru input, and each
# sample output at the height of its tile 7 thru output, so the feeder and the
# output register sit straight in line with the chain.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^smp_(in|out)_(.*)$} $name -> direction field]} {
    continue
  }
  set tile_pin "thru_${direction}_$field"
  set mterm [$tile_master findMTerm $tile_pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 962 "The tile has no pin $tile_pin for $name."
  }
  set box [$mterm getBBox]
  set y [ord::dbu_to_microns [expr {$tile_y + ([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {$direction eq "in" ? 0 : [ord::dbu_to_microns $die_width]}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
}

# NORTH PINS
# The core clock, its reset and the scan enable come down the gap east of the
# snapshot buffer to the clock trunk in the band. The packet port, the fabric
# clock and reset and the scan pins spread along the north edge west of the
# banks, in the order below.
set top [ord::dbu_to_microns $die_height]
set track_pitch 0.048
set track_offset 0.012
set clock_track [expr {int(round(([ord::dbu_to_microns $clock_x] - $track_offset) / $track_pitch))}]
foreach {name offset} {core_rst_n -6 core_clk 0 scan_en 6} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$track_offset + ($clock_track + $offset) * $track_pitch}] $top] \
    -force_to_die_boundary
}

set north {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north "pkt_in_data\[$bit\]"
}
lappend north pkt_in_last pkt_in_valid pkt_in_ready fab_clk fab_rst_n {scan_in[4]} {scan_out[4]} \
  pkt_out_valid pkt_out_last pkt_out_ready
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north "pkt_out_data\[$bit\]"
}

set left [ord::dbu_to_microns $packet_left]
set step [expr {[ord::dbu_to_microns [expr {$packet_right - $packet_left}]] / ([llength $north] - 1)}]
set index 0
foreach name $north {
  set track [expr {int(round(($left + $index * $step - $track_offset) / $track_pitch))}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$track_offset + $track * $track_pitch}] $top] \
    -force_to_die_boundary
  incr index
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
    utl::error FLW 963 "Pin [$bterm getName] has no place in the top floorplan."
  }
}
