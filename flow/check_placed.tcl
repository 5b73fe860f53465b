source $::env(SCRIPTS_DIR)/util.tcl
if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XTE_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every object query in the SDC must match something, so the queries are made
# strict before the file is read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [list ::strict_%1$s {*}$args]]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {[catch {read_sdc $::env(XTE_SDC)} message]} {
  lappend failures "SDC: $message"
}

estimate_parasitics -placement
set setup_report $::env(XTE_CHECK_DIR)/check_setup.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_issues [string trim [read $channel]]
close $channel
if {$setup_issues ne ""} {
  lappend failures "check_setup:\n$setup_issues"
}

# MACROS
set macro_orients [expr {[info exists ::env(XTE_MACRO_ORIENTS)] ? $::env(XTE_MACRO_ORIENTS) : {R0 MY}}]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni $macro_orients} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "Placed design check failed with [llength $failures] findings."
}
puts "CHECK PASS placed design: constraints match, every endpoint is constrained, [llength $macros] macros legal, supplies connected"
