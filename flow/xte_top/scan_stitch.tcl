# SCAN CHAINS
# Core chains 0 to 3 run through the eight tiles in the RTL and go on from
# tile 7 through a quarter of the top's core flops each. The fabric chain takes
# every fabric flop. Within a chain the flops behind one clock gate stay
# together, and each group is taken in columns, up one column and down the
# next. SDFH has only QN, so every flop inverts the shifted data.
global block column_width gate_of
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 20.0]

# A port buffer placed beside its pin, in the same form as the flow's own.
proc add_port_buffer {name input_net output_net pin} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [$pin getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] \
    [expr {[$core yMax] - [ord::microns_to_dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net on a pin, made if the pin has none.
proc pin_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Flops in chain order: columns from west to east, or from east to west.
proc chain_order {flops descending} {
  global column_width
  set keyed {}
  foreach entry $flops {
    lassign $entry x y inst
    lappend keyed [list [expr {$x / $column_width}] $y $inst]
  }
  set order {}
  set columns [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$descending} {
    set columns [lreverse $columns]
  }
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -integer -index 0 $keyed $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Flops in chain order, one clock gate's group after another. A shift from
# one gated branch into another needed hold buffers on four links in five
# (5,751 buffers in R05), because the tree builder balances gated branches
# only coarsely. Within a group it needed them on one link in thirteen.
# Groups follow each other by their mean x, in the chain's direction.
proc grouped_order {flops descending} {
  global gate_of
  set groups {}
  foreach entry $flops {
    dict lappend groups [dict get $gate_of [lindex $entry 2]] $entry
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $gate]
  }
  set keyed [lsort -integer -index 0 [expr {$descending ? "-decreasing" : "-increasing"}] $keyed]
  set order {}
  foreach entry $keyed {
    lappend order {*}[chain_order [dict get $groups [lindex $entry 1]] $descending]
  }
  return $order
}

# CLOCK DOMAINS
# Each flop's clock is traced back through clock gates and buffers to its
# port. The first clock gate on the way names the flop's group.
set domain {core_clk {} fab_clk {}}
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set port ""
  set gate ""
  while {$port eq "" && $net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$source getMaster] getName]]} {
      set gate [$source getName]
    }
    set clock_pin [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $clock_pin] getNet]
  }
  if {![dict exists $domain $port]} {
    utl::error FLW 940 "Flop [$inst getName] is clocked from '$port', not from core_clk or fab_clk."
  }
  dict set gate_of $inst [expr {$gate eq "" ? "ungated" : $gate}]
  set box [$inst getBBox]
  dict lappend domain $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# CHAIN MEMBERS
# Core flops are split into four bands from south to north, and each band is
# taken from east to west, from tile 7 towards the scan pins in the northwest.
set core_flops [lsort -integer -index 1 [dict get $domain core_clk]]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / 4}]
  set last [expr {($chain + 1) * [llength $core_flops] / 4 - 1}]
  lappend chains $chain [grouped_order [lrange $core_flops $first $last] 1]
}
lappend chains 4 [grouped_order [dict get $domain fab_clk] 0]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %10s %7s" chain clock top_flops gates]
set tile_7 [$block findInst u_tile_7]

foreach {chain order} $chains {
  # A chain never ends on a synchronizer's first stage, so such a flop at the
  # tail changes place with the one before it.
  if {[string match "*sync.stage_1*" [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Chain head
  if {$chain < 4} {
    set previous [pin_net [$tile_7 findITerm "scan_out\[$chain\]"] "tile_7_scan_out_$chain"]
  } else {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    add_port_buffer "scan_in_${chain}_buffer" $port_net $previous $scan_in
  }

  # Flop to flop
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [pin_net [$flop findITerm QN] "[$flop getName]__scan_qn"]
  }

  # Chain tail
  # The RTL ties scan_out low. The tie cell goes, and a port buffer takes the
  # chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      utl::error FLW 941 "scan_out\[$chain\] is driven by [$driver getName], not by the tie-off."
    }
    $iterm disconnect
    if {[string match BUF* $master]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      odb::dbInst_destroy $driver
    }
  }
  add_port_buffer "scan_out_${chain}_buffer" $previous $port_net $scan_out

  set gates [llength [lsort -unique [lmap flop $order {dict get $gate_of $flop}]]]
  puts $report [format "%-6d %-9s %10d %7d" $chain [expr {$chain < 4 ? "core_clk" : "fab_clk"}] [llength $order] $gates]
  utl::info FLW 942 "Scan chain $chain: [llength $order] top flops."
}
close $report

# SUPPLIES
# Port and scan buffers came after the grid and join it here.
global_connect
