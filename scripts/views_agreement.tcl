set kind $::env(AGREEMENT_KIND)
set out [file normalize $::env(AGREEMENT_OUT)]
file mkdir $out
set result [open $out/pins.tsv w]
set refused 0

proc refuse {message} {
  puts "CANNOT RUN: $message"
  puts $::result "cannot\t$message"
  incr ::refused
}

proc stop {message} {
  refuse $message
  puts $::result end
  close $::result
  exit 2
}

# The output of a reading command goes to the log, and its warnings are
# returned. An error stops the session.
proc quietly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "[lindex $args 0] [lindex $args end]: $message"
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc need {file what} {
  if {$file eq "" || ![file readable $file]} {
    stop "no $what ($file)"
  }
}

# LIBERTY
foreach library $::env(AGREEMENT_LIBS) {
  need $library "Liberty file"
  foreach line [quietly read_liberty $library] {
    if {![string match "Warning 1212: * timing group from output port." $line]} {
      refuse $line
    }
  }
}

# NETLISTS AND LINK
# The flat design takes the tile's netlist, the other its Liberty view.
set netlists [list $::env(AGREEMENT_TOP_NETLIST)]
if {$kind eq "flat"} {
  set netlists [linsert $netlists 0 $::env(AGREEMENT_TILE_NETLIST)]
}
foreach netlist $netlists {
  need $netlist netlist
  foreach line [quietly read_verilog $netlist] {
    refuse $line
  }
}
foreach line [quietly link_design xte_top] {
  refuse $line
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "xte_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 8} {
  refuse "xte_top holds [llength $tiles] xte_tile instances, not 8"
}
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked} {
  refuse "$unlinked instances without a Liberty cell"
}

# CONSTRAINTS
# The mode's own constraints, as sign-off reads them, with paths from and to
# the top's ports left out. Their budgets count from the mean arrival of all
# registers, which takes in the tiles' flops only when the design is flat, and
# they are read before the tree is declared built, so that no timing runs
# before the parasitics are in.
cd $::env(AGREEMENT_ROOT)
foreach file $::env(AGREEMENT_SDC) {
  need $file SDC
  foreach line [quietly source $file] {
    refuse "$file: $line"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# Clock reconvergence credit is left out of both designs. A pin inside a flat
# tile keeps only part of the credit that a path through it gets (R10 at SS:
# 141.6 ps at the loads of u_tile_3/thru_in_eos against 178.7 ps on its one
# path), while a view's pin is an endpoint and keeps all of it.
set sta_crpr_enabled 0
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# PARASITICS
# Read once, after the constraints. Read a second time before any timing had
# run, the tile's SPEF nearly doubled the load of its nets (8.6 fF became
# 15.5 fF on one register output).
set top_spef $::env(AGREEMENT_TOP_SPEF)
need $top_spef "top parasitics"
foreach line [quietly read_spef $top_spef] {
  refuse $line
}
if {$kind eq "flat"} {
  need $::env(AGREEMENT_TILE_SPEF) "tile parasitics"
  foreach tile $tiles {
    foreach line [quietly read_spef -path $tile $::env(AGREEMENT_TILE_SPEF)] {
      # A tile port that the top leaves open has no net outside the tile.
      if {[regexp {^Warning 1655: .*, (\S+) not connected to net (u_tile_\d+)/\S+\.$} $line -> port instance]} {
        set pin [sta::find_pin $instance/$port]
        if {$pin ne "NULL" && [$pin net] eq "NULL"} {
          continue
        }
      }
      refuse $line
    }
  }
}

# TILE PINS
# Each signal pin of a tile is timed on the far side of its edge: at the loads
# inside the tile for an input, and at the top's loads for an output. With the
# tile as a Liberty cell, an input is its own load.
proc inside {name tile} {
  return [string match $tile/* $name]
}

proc in_a_tile {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return 1
    }
  }
  return 0
}

proc slack {pins side} {
  set worst {}
  foreach pin $pins {
    set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $value] && $value < 1e9 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

set counted 0
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[$pin net] eq "NULL" || [sta::is_clock $pin]} {
      continue
    }
    set into [expr {[get_property $pin direction] eq "input"}]
    set far {}
    if {$into && $kind ne "flat"} {
      set far [list $pin]
    } elseif {$into} {
      # Only the loads on the port's own net inside the tile. One top net can
      # feed two ports of a tile (the feeder drives cur_in and del_in of tile 0
      # from one register), and the loads behind the other port time that
      # port's paths.
      set term [$pin term]
      set inner [expr {$term eq "NULL" ? "NULL" : [$term net]}]
      if {$inner eq "NULL"} {
        refuse "no net inside the tile for [get_full_name $pin]"
        continue
      }
      set pins [$inner pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load] && ![sta::is_clock $other]} {
          lappend far $other
        }
      }
      $pins finish
    } else {
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf] || ![$other is_load] || [sta::is_clock $other]} {
          continue
        }
        set name [get_full_name $other]
        if {$into ? [inside $name $tile] : ![in_a_tile $name] && [[[$other instance] cell] name] ne "xte_tile"} {
          lappend far $other
        }
      }
      $pins finish
    }
    set direction [expr {$into ? "in" : "out"}]
    puts $result [join [list pin [get_full_name $pin] $direction [slack $far max] [slack $far min]] \t]
    incr counted
  }
}
puts "timed $counted tile pins ($kind)"
if {!$counted} {
  refuse "no tile pins timed"
}
puts $result [expr {$refused ? "status\tcannot" : "status\tdone"}]
puts $result end
close $result
exit [expr {$refused ? 2 : 0}]
