source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(XTE_ODB)
set block [ord::get_db_block]

# BUFFER CHAINS
# Repair buffers carry names of their own (wire, split, rebuffer, max_cap and
# so on), while synthesis names its cells after their module or with bare
# numbers. Each repair buffer is traced through other buffers to the cell that
# drives its chain and to the cells that the chain feeds.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_repair {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[is_buffer $inst] && ![string match u_* $name] && ![regexp {^_[0-9]+_$} $name]}]
}

# A cell's unit is the first part of its name, a macro its master, and a
# numbered logic cell or a port "logic" or "port".
proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [expr {[string match xte_tile [[$inst getMaster] getName]] ? "tile" : "sram"}]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z_]+?)(_[0-9]+)?\.} $name -> unit]} {
    return $unit
  }
  return logic
}

proc chain_driver {inst} {
  set seen {}
  while {[is_buffer $inst] && ![dict exists $seen $inst]} {
    dict set seen $inst 1
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return none
    }
    set inst $next
  }
  return [unit_of $inst]
}

proc chain_loads {inst} {
  set units {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        dict set units port 1
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_buffer [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          dict set units [unit_of [$load getInst]] 1
        }
      }
    }
  }
  return [join [lsort [dict keys $units]] ,]
}

# PLACES
# Each buffer is placed in a fence, in the tile row's height outside the
# fences, or above the tile row.
set fences {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xte_tile"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}

proc place_of {inst} {
  global fences row_top
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence name left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $name
    }
  }
  return [expr {$y < $row_top ? "tile row" : "above tile row"}]
}

set table {}
set total 0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  regexp {^([A-Za-z_]+?)_?[0-9]*$} [string map {\\ {}} [$inst getName]] -> kind
  set key [list [place_of $inst] $kind [chain_driver $inst] [chain_loads $inst]]
  dict incr table $key
  incr total
}

set report [open $::env(XTE_REPORT_DIR)/$::env(XTE_REPORT_NAME).rpt w]
puts $report "REPAIR BUFFERS: $total"
puts $report [format "%-16s %-12s %-14s %-40s %6s" place kind driver loads count]
foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $table {list $key $count}]] {
  lassign $entry key count
  lassign $key place kind driver loads
  puts $report [format "%-16s %-12s %-14s %-40s %6d" $place $kind $driver $loads $count]
}
close $report
utl::info FLW 981 "$total repair buffers, report in $::env(XTE_REPORT_DIR)/$::env(XTE_REPORT_NAME).rpt."
