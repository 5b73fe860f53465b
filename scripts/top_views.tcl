set side $::env(TOP_VIEWS_SIDE)
set out [file normalize $::env(TOP_VIEWS_OUT)]
file mkdir $out
set result [open $out/ports.tsv w]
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

proc read_libraries {libraries} {
  foreach library $libraries {
    need $library "Liberty file"
    foreach line [quietly read_liberty $library] {
      if {![string match "Warning 1212: * timing group from output port." $line]} {
        refuse $line
      }
    }
  }
}

cd $::env(TOP_VIEWS_ROOT)
set sdc $::env(TOP_VIEWS_SDC)
need $sdc "view constraints"

# BLOCK
# The routed top with its cells, the tiles' and SRAMs' Liberty views and its
# extracted parasitics, under the constraints that its views are written from.
if {$side eq "block"} {
  read_libraries $::env(TOP_VIEWS_LIBS)
  need $::env(TOP_VIEWS_NETLIST) netlist
  foreach line [quietly read_verilog $::env(TOP_VIEWS_NETLIST)] {
    refuse $line
  }
  foreach line [quietly link_design xte_top] {
    refuse $line
  }

  set tiles 0
  set unlinked 0
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      incr unlinked
    } elseif {[$cell name] eq "xte_tile"} {
      incr tiles
    }
  }
  if {$tiles != 8} {
    refuse "xte_top holds $tiles xte_tile instances, not 8"
  }
  if {$unlinked} {
    refuse "$unlinked instances without a Liberty cell"
  }

  foreach line [quietly source $sdc] {
    refuse "$sdc: $line"
  }
  set_propagated_clock [all_clocks]

  need $::env(TOP_VIEWS_SPEF) parasitics
  foreach line [quietly read_spef $::env(TOP_VIEWS_SPEF)] {
    refuse $line
  }

# VIEW
# The view as one cell in a shell with the same ports. The shell takes the
# clocks and case analysis of the view constraints but not their crossings,
# which name pins inside the block.
} else {
  set view $::env(TOP_VIEWS_VIEW)
  read_libraries [list $view]
  set cells [get_lib_cells -quiet */xte_top]
  if {[llength $cells] != 1} {
    stop "$view holds [llength $cells] xte_top cells, not 1"
  }
  set library [get_name [get_property [lindex $cells 0] library]]

  set declarations {}
  set connections {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set range ""
    set bit $name
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        regexp {\[(\d+)\]$} [$member name] -> index
        lappend indices $index
        set bit [$member name]
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    set direction [get_property [get_lib_pins $library/xte_top/$bit] direction]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set shell [open $out/shell.v w]
  puts $shell "module xte_top_shell ([join [lmap item $connections {regsub {^\.(\S+)\(.*} $item {\1}}] {, }]);"
  puts $shell [join $declarations \n]
  puts $shell "  xte_top u_view ([join $connections {, }]);"
  puts $shell "endmodule"
  close $shell
  foreach line [quietly read_verilog $out/shell.v] {
    refuse $line
  }
  foreach line [quietly link_design xte_top_shell] {
    refuse $line
  }

  set file [open $sdc]
  set commands [lsearch -all -inline -regexp [split [read $file] \n] {^\s*(create_clock|set_case_analysis)\s}]
  close $file
  if {![llength $commands]} {
    stop "no clocks in $sdc"
  }
  foreach command $commands {
    foreach line [quietly eval $command] {
      refuse "$sdc: $line"
    }
  }
  set_propagated_clock [all_clocks]
}

# PORT FIGURES
# As the writer measures them: an ideal edge at each input and no load beyond
# the port's own. An input's setup value is its latest arrival less the
# capture clock's delay plus the register's setup time, and its hold value the
# capture clock's delay less its earliest arrival plus the hold time, each the
# worst over the registers it reaches by clock edge. An output's arrival counts
# from the launching clock edge at the clock port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set many 1000000

proc keep {key index value side} {
  global figures
  if {![dict exists $figures $key]} {
    dict set figures $key {- -}
  }
  set values [dict get $figures $key]
  set old [lindex $values $index]
  if {$old eq "-" || ($side eq "max" ? $value > $old : $value < $old)} {
    dict set figures $key [lreplace $values $index $index $value]
  }
}

proc edge_name {edge} {
  return [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
}

set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  set_output_delay 0 -clock $clock $outputs
  foreach edge {rise fall} {
    foreach path_delay {max min} {
      foreach end [find_timing_paths -${edge}_from $clock -to $outputs -path_delay $path_delay \
                     -group_path_count $many -endpoint_path_count 1] {
        set port [get_full_name [$end pin]]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        keep [list output $port $name $edge] [expr {$path_delay eq "max" ? 0 : 1}] $arrival $path_delay
      }
    }
  }
  unset_output_delay -clock $clock $outputs

  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach end [find_timing_paths -from $port -to $clock -path_delay min_max \
                   -group_path_count $many -endpoint_path_count 1] {
      set arrival [$end data_arrival_time]
      set clock_delay [$end target_clk_delay]
      set edge [edge_name [$end target_clk_edge]]
      set key [list input [get_full_name $port] $name $edge]
      if {[$end min_max] eq "max"} {
        keep $key 0 [expr {($arrival - $clock_delay + [$end margin]) * 1e12}] max
      } else {
        keep $key 1 [expr {($clock_delay - $arrival + [$end margin]) * 1e12}] max
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# Kinds: input gives setup and hold, output gives late and early arrival.
set counted 0
dict for {key values} $figures {
  lassign $key direction port clock edge
  set text [lmap value $values {expr {$value eq "-" ? "-" : [format %.3f $value]}}]
  puts $result [join [list $direction $port "$clock/$edge" {*}$text] \t]
  incr counted
}
puts "timed $counted port and clock edge pairs ($side)"
if {!$counted} {
  refuse "no port timed"
}
puts $result [expr {$refused ? "status\tcannot" : "status\tdone"}]
puts $result end
close $result
exit [expr {$refused ? 2 : 0}]
