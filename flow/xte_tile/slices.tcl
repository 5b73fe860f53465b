# SLICE PLACEMENT
# The delay-line registers stand in a west column, each in the row of its pin.
# Each lag column holds its accumulators and drain registers bit-sliced, bit 0
# at the south. All of them are fixed before global placement, so the placer
# builds the product sums and adders around them. The flow sources this file
# inside a procedure, so the procedures below share their state as globals.
global block core_left core_right core_bottom site_width row_height row_orient taken
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set row_count [llength [$block getRows]]

set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient [expr {($row_y - $core_bottom) / $row_height}] [$row getOrient]
}

# Sites already taken by taps and by registers placed here, per row.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $core_bottom) / $row_height}]
  dict lappend taken $row [list [$box xMin] [$box xMax]]
}

proc place_in_row {inst row x} {
  global block core_left core_right core_bottom site_width row_height row_orient taken
  set width [[$inst getMaster] getWidth]
  set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
  set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$core_left + (($right - $core_left + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > $core_right} {
    utl::error FLW 920 "No room for [$inst getName] in row $row."
  }
  set y [expr {$core_bottom + $row * $row_height}]
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $row [list $x [expr {$x + $width}]]
}

proc pin_row {name} {
  global block core_bottom row_height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "Port $name is missing."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {(([$box yMin] + [$box yMax]) / 2 - $core_bottom) / $row_height}]
}

# DELAY-LINE COLUMN
# A del register of either word takes the row of the sample bit it holds, and
# the newest word sits at the top of the register.
set del_width 0
foreach inst [$block getInsts] {
  if {[regexp {^del_[ab]\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    set del_width [expr {max($del_width, $bit + 1)}]
  }
}

set column_left [expr {$core_left + [ord::microns_to_dbu 0.6]}]
set column_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^thru_out_([a-z]+)(?:\[([0-9]+)\])?\$} $name -> bus bit]} {
    set pin [expr {$bit eq "" ? "thru_in_$bus" : "thru_in_$bus\[$bit\]"}]
  } elseif {[regexp {^cur_([a-z]+)(?:\[([0-9]+)\])?\$} $name -> bus bit]} {
    set pin [expr {$bit eq "" ? "cur_in_$bus" : "cur_in_$bus\[$bit\]"}]
  } elseif {[regexp {^del_([ab])\[([0-9]+)\]\$} $name -> bus bit]} {
    set sample_bit [expr {($bit - $del_width + 24) % 24}]
    set pin "del_in_$bus\[$sample_bit\]"
  } else {
    continue
  }
  place_in_row $inst [pin_row $pin] $column_left
  incr column_count
}

# LAG COLUMNS
# Rows per bit follow from the core height. A bit slice of a lag column holds
# the product-sum pair, accumulator and drain register of every product type
# for that bit, spread evenly over the slice's rows and never more than two to
# a row, so the product sums of the low bits and the adders sit beside them.
set lag_count 0
set slices {}
set roles {pair_sum 0 pair_carry 1 acc 2 drain 3}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^lag\[([0-9]+)\]\.product\[([0-9]+)\]\.(pair_sum|pair_carry|acc|drain)\[([0-9]+)\]} $name -> lag kind role bit]} {
    set lag_count [expr {max($lag_count, $lag + 1)}]
    dict lappend slices "$lag $bit" [list [expr {4 * $kind + [dict get $roles $role]}] $inst]
  }
}
set rows_per_bit [expr {$row_count / 32}]
set lag_left [expr {$column_left + [ord::microns_to_dbu 3.0]}]
set lag_width [expr {($core_right - $lag_left) / $lag_count}]
set pair_offset [ord::microns_to_dbu 0.9]

set slice_count 0
dict for {key members} $slices {
  lassign $key lag bit
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set center [expr {$lag_left + $lag * $lag_width + $lag_width / 2}]
  set rows {}
  for {set slot 0} {$slot < $count} {incr slot} {
    lappend rows [expr {$bit * $rows_per_bit + $slot * $rows_per_bit / $count}]
  }
  for {set slot 0} {$slot < $count} {incr slot} {
    set inst [lindex $members $slot 1]
    set row [lindex $rows $slot]
    set side 0
    if {[llength [lsearch -all $rows $row]] > 1} {
      set side [expr {[lindex $rows [expr {$slot - 1}]] == $row ? 1 : -1}]
    }
    set x [expr {$center + $side * $pair_offset - [[$inst getMaster] getWidth] / 2}]
    place_in_row $inst $row $x
    incr slice_count
  }
}

utl::info FLW 922 "Fixed $column_count delay-line registers and $slice_count slice registers in $lag_count lag columns of $rows_per_bit rows per bit."
