# PROBE: TIMING MODEL WITH DERATED, SLEW-INDEXED CHECKS
# Not part of the flow: flow/views.tcl still calls write_timing_model alone.
# This writer was measured against flat timing on the routed top of R11, with
# the results in the integration notes ("Views against flat timing"). To try
# it, replace the write_timing_model line of flow/views.tcl with
#
#   set_input_transition CLOCK_SLEW [get_ports core_clk]
#   source scripts/probes/view_model.tcl
#   write_view_model ${design}_$corner $view_dir/${design}_$corner.lib 0.95 1.05
#
# where CLOCK_SLEW is the top's clock transition at the tile's clock pin at
# that corner (the probe used 25 and 15 ps at SS and FF, then 50 and 30 ps).
#
# write_timing_model sets the derates aside, gives each output the late
# arrival of its registers, and writes each input's setup and hold as one
# value, measured with an ideal edge at the pin. After the model is written,
# each input's setup and hold are measured again here with the derates on, at
# six input transitions (0 to 160 ps), and written as tables indexed by the
# pin's transition. At the fast corner, where hold binds, each output's clocked
# arc is moved to its early arrival; the other corners keep the late arrival,
# where setup binds. The model's own values are measured again without
# derates at 0 ps first, and a difference of more than half a picosecond stops
# the session, since the method then no longer holds.
proc write_view_model {library file early_derate late_derate} {
  write_timing_model -library_name $library $file

  # ARCS IN THE MODEL
  set model [open $file]
  set text [read $model]
  close $model
  set pin ""
  set checks {}
  set outputs {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
      set clock_port $related
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_rising hold_rising}} {
        dict set checks $pin $type clock $clock_port
      } elseif {$type eq "rising_edge"} {
        dict set outputs $pin $clock_port
      }
    }
  }

  # Clock of each related port
  set clocks {}
  set ports [dict values $outputs]
  dict for {pin arcs} $checks {
    lappend ports [dict get [lindex [dict values $arcs] 0] clock]
  }
  foreach port [lsort -unique $ports] {
    set clock {}
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq $port} {
          lappend clock $candidate
        }
      }
    }
    if {[llength $clock] != 1} {
      utl::error FLW 960 "Model arcs relate to $port, which carries [llength $clock] clocks."
    }
    dict set clocks $port $clock
  }

  # INPUT CHECKS
  # With an input delay of 0 on the clock's ideal edge, setup is the period
  # less the worst slack, and hold the negated worst early slack.
  proc measure_checks {checks clocks {transition 0}} {
    set values {}
    dict for {port clock} $clocks {
      set pins {}
      dict for {pin arcs} $checks {
        if {[dict get [lindex [dict values $arcs] 0] clock] eq $port} {
          lappend pins $pin
        }
      }
      if {![llength $pins]} {
        continue
      }
      set period [get_property $clock period]
      set_input_delay 0 -clock $clock [get_ports $pins]
      set_input_transition $transition [get_ports $pins]
      foreach pin $pins {
        foreach edge {rise fall} {
          set setup [get_property [get_ports $pin] slack_max_$edge]
          set hold [get_property [get_ports $pin] slack_min_$edge]
          if {[string is double -strict $setup] && abs($setup) < 1e6} {
            dict set values $pin setup_rising $edge [expr {$period - $setup}]
          }
          if {[string is double -strict $hold] && abs($hold) < 1e6} {
            dict set values $pin hold_rising $edge [expr {-$hold}]
          }
        }
      }
      unset_input_delay -clock $clock [get_ports $pins]
    }
    return $values
  }
  set nominal [measure_checks $checks $clocks 0]

  # OUTPUT ARRIVALS
  # The spread between each output's late and early arrival, without derates.
  set spreads {}
  dict for {port clock} $clocks {
    set pins {}
    dict for {pin related} $outputs {
      if {$related eq $port} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    set period [get_property $clock period]
    set_output_delay 0 -clock $clock [get_ports $pins]
    foreach pin $pins {
      foreach edge {rise fall} {
        set late [get_property [get_ports $pin] slack_max_$edge]
        set early [get_property [get_ports $pin] slack_min_$edge]
        if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
          dict set spreads $pin $edge [expr {$period - $late - $early}]
        }
      }
    }
    unset_output_delay -clock $clock [get_ports $pins]
  }

  set_timing_derate -early $early_derate -cell_delay
  set_timing_derate -late $late_derate -cell_delay
  set_timing_derate -early $early_derate -net_delay
  set_timing_derate -late $late_derate -net_delay
  set transitions {0 10 20 40 80 160}
  set derated {}
  foreach transition $transitions {
    dict set derated $transition [measure_checks $checks $clocks $transition]
  }
  unset_timing_derate

  # CORRECTED MODEL
  set fast [string match *fast* $library]
  set lines {}
  set pin ""
  set type ""
  set table ""
  set worst_difference 0.0
  set moved 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (\w+);} $line -> found]} {
      set type $found
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set table [list check $edge]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table [list delay $edge]
    } elseif {[regexp {^\s*\w+\(.*\{\s*$} $line]} {
      set table ""
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers] && $table ne ""} {
      lassign $table kind edge
      if {$kind eq "check" && $type in {setup_rising hold_rising}} {
        if {![dict exists $nominal $pin $type $edge] || ![dict exists $derated 0 $pin $type $edge]} {
          utl::error FLW 959 "No path measured for the $type $edge arc of $pin."
        }
        set difference [expr {abs($numbers - [dict get $nominal $pin $type $edge])}]
        set worst_difference [expr {max($worst_difference, $difference)}]
        set row {}
        foreach transition $transitions {
          if {![dict exists $derated $transition $pin $type $edge]} {
            utl::error FLW 955 "No path measured for the $type $edge arc of $pin at $transition ps."
          }
          lappend row [format %.5f [dict get $derated $transition $pin $type $edge]]
        }
        set line [format {%sindex_1("%s");} $indent [join $transitions {, }]]\n[format {%svalues("%s");} $indent [join $row {, }]]
        lset lines end [string map {(scalar) (check_template)} [lindex $lines end]]
      } elseif {$kind eq "delay" && $type eq "rising_edge" && $fast} {
        if {![dict exists $spreads $pin $edge]} {
          utl::error FLW 958 "No early arrival measured at $pin ($edge)."
        }
        set spread [dict get $spreads $pin $edge]
        set numbers [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - $spread}]}]
        set line [format {%svalues("%s");} $indent [join $numbers ,]]
        incr moved
      }
      set table ""
    }
    lappend lines $line
  }
  set text [join $lines \n]
  set at [string first "  lu_table_template(" $text]
  set template "  lu_table_template(check_template) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $transitions {, }]\");\n  \}\n"
  if {$at < 0} {
    utl::error FLW 954 "The model has no table template."
  }
  set text [string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]
  set lines [list $text]
  if {$worst_difference > 0.5} {
    utl::error FLW 957 [format "The model's checks differ from those measured without derates by up to %.2f ps." $worst_difference]
  }
  set model [open $file w]
  puts -nonewline $model [join $lines \n]
  close $model
  utl::info FLW 956 [format "%s: %d inputs with derated check tables (model and measured agree within %.2f ps), %d output tables moved to the early arrival." \
    $library [dict size [dict get $derated 0]] $worst_difference $moved]
}
