# BAND REGISTERS
# The drain registers of each tile stand in the band right above the tile's
# north pins and are fixed before global placement. The 32 data registers fill
# four rows, each above its own pin, and the drain shift and reset registers
# stand above theirs in the row over them.
global block taken row_orient
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set core_bottom [[$block getCoreArea] yMin]

set taken {}
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient [expr {($row_y - $core_bottom) / $row_height}] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [expr {([$box yMin] - $core_bottom) / $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# A register in the given row, at the first free site from x on.
proc place_in_band {inst row x} {
  global block taken row_orient
  set site_width [ord::microns_to_dbu 0.054]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {[$core xMin] + (($right - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $x [expr {[$core yMin] + $row * [ord::microns_to_dbu 0.27]}]
  $inst setPlacementStatus FIRM
  dict lappend taken $row [list $x [expr {$x + $width}]]
}

# The cells that connect a tile pin to its flop: the flop itself and, for a
# register that the tile reads, the inverter that SDFH's QN output needs.
proc pin_cells {tile pin} {
  set net [[$tile findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$tile getName]/$pin is not connected."
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $tile} {
      continue
    }
    if {[string match SDFH* $master]} {
      return [list $inst]
    }
    if {[string match INV* $master] && [$iterm isOutputSignal]} {
      foreach input [[[$inst findITerm A] getNet] getITerms] {
        if {[string match SDFH* [[[$input getInst] getMaster] getName]] && [$input isOutputSignal]} {
          return [list [$input getInst] $inst]
        }
      }
    }
  }
  utl::error FLW 951 "[$tile getName]/$pin reaches no flop."
}

set placed 0
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile_$index]
  set tile_box [$tile getBBox]
  set first_row [expr {([$tile_box yMax] - $core_bottom + [ord::microns_to_dbu 1.0]) / $row_height + 1}]
  set pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "drain_data\[$bit\]"
  }
  foreach pin [concat $pins drain_shift rst_n] {
    set cells [pin_cells $tile $pin]
    set flop [lindex $cells 0]
    set mterm_box [[[$tile getMaster] findMTerm $pin] getBBox]
    set pin_x [expr {[$tile_box xMin] + ([$mterm_box xMin] + [$mterm_box xMax]) / 2}]
    if {[regexp {drain_data\[([0-9]+)\]} $pin -> bit]} {
      set row [expr {$first_row + $bit % 4}]
    } else {
      set row [expr {$first_row + 4}]
    }
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    foreach cell $cells {
      place_in_band $cell $row $x
    }
    incr placed
  }
}
utl::info FLW 952 "Fixed $placed drain and reset registers in the band above the tiles."
