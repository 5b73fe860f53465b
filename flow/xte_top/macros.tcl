source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# TILE ROW
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "Tile u_tile_$tile is missing."
  }
  place_macro -macro_name u_tile_$tile -orientation R0 \
    -location [list [ord::dbu_to_microns [lindex $tile_x $tile]] [ord::dbu_to_microns $tile_y]]
}

# The channels stay plain, so that each tile output faces the next tile's
# input across bare wire.
for {set tile 0} {$tile < 7} {incr tile} {
  set left [expr {[lindex $tile_x $tile] + $tile_width}]
  odb::dbBlockage_create $block $left $tile_y [lindex $tile_x [expr {$tile + 1}]] [expr {$tile_y + $tile_height}]
}

# SRAM STRIP
# The banks are numbered by their running index (aa, bb, ab, ba).
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  switch -- $master {
    fakeram_256x128 {
      if {![regexp {running\[([0-3])\]} $name -> bank]} {
        utl::error FLW 965 "Bank $name has no running index."
      }
      set x [lindex $bank_x $bank]
      set y $bank_y
      set orient [lindex $bank_orient $bank]
    }
    fakeram7_64x256 {
      set x $snapshot_x
      set y $snapshot_y
      set orient R0
    }
    fakeram7_256x32 {
      set x $template_x
      set y $template_y
      set orient R0
    }
    default {
      continue
    }
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend placed $inst
}
if {[llength $placed] != 6} {
  utl::error FLW 966 "Found [llength $placed] SRAMs, not 6."
}

# HOLD BUFFER ROOM
# The placer keeps logic out of a strip along each SRAM's pin edge, which
# stays free for the hold buffers that repair adds there later.
set room [ord::microns_to_dbu 5.0]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
  }
  $strip setSoft
}

foreach inst [concat $placed [lmap tile {0 1 2 3 4 5 6 7} {$block findInst u_tile_$tile}]] {
  $inst setPlacementStatus FIRM
}
utl::info FLW 967 "Placed 8 tiles and [llength $placed] SRAMs, with [expr {7 + [llength $placed]}] blockages."
