# SCAN CHAINS
# Four chains, one per quarter of the scan flops taken west to east. Each runs
# south through the west half of its quarter and back north through the east
# half, so both ends sit near its pins on the north edge. SDFH has only QN, so
# every flop inverts the shifted data.
#
# A chain takes its free-running flops first and its clock-gated flops after
# them. The gated branches arrive a little earlier at the fast corner, so a
# shift from a gated flop into a free-running one would need hold buffers.
set block [ord::get_db_block]
set chain_count 4

# A port buffer placed beside its pin, in the same form as the flow's own.
proc add_port_buffer {block name input_net output_net pin} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [$pin getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] \
    [expr {[$core yMax] - [ord::microns_to_dbu 0.27]}]
  $buffer setPlacementStatus PLACED
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set gated 0
    foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $gated]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s" chain flops inverted]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set order {}
  foreach gated {0 1} {
    set group {}
    foreach entry [lrange $flops $first $last] {
      if {[lindex $entry 3] == $gated} {
        lappend group $entry
      }
    }
    set half [expr {[llength $group] / 2}]
    lappend order {*}[lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -index 1 [lrange $group $half end]]
  }

  # Scan input, buffered at the port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  add_port_buffer $block "scan_in_${chain}_buffer" $port_net $previous $scan_in
  set flop [lindex $order 0 2]
  [$flop findITerm SI] connect $previous

  # Flop to flop
  foreach entry [lrange $order 1 end] {
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      [$flop findITerm QN] connect $qn
    }
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $qn
  }
  set tail [[$flop findITerm QN] getNet]
  if {$tail eq "NULL"} {
    set tail [odb::dbNet_create $block "[$flop getName]__scan_qn"]
    [$flop findITerm QN] connect $tail
  }

  # Scan output
  # The RTL ties scan_out low. The tie cell goes, and a port buffer now takes
  # the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]] && ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 930 "scan_out\[$chain\] is driven by [$driver getName], not by the tie-off."
    }
    $iterm disconnect
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      set unused 1
      foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set unused 0
        }
      }
      if {$unused} {
        odb::dbInst_destroy $driver
      }
    }
  }
  add_port_buffer $block "scan_out_${chain}_buffer" $tail $port_net $scan_out

  set length [llength $order]
  puts $report [format "%-6d %7d %8s" $chain $length [expr {$length % 2 ? "yes" : "no"}]]
  utl::info FLW 931 "Scan chain $chain: $length flops, [expr {$length % 2 ? {inverting} : {not inverting}}]."
}
close $report

# SUPPLIES
# Port, repair and scan buffers came after the grid and join it here.
global_connect
