source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
# Each corner is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output.
set corner $::env(XTE_VIEW_CORNER)
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(XTE_ODB)
read_sdc $::env(XTE_SDC)
set design $::env(DESIGN_NAME)
set view_dir $::env(XTE_VIEW_DIR)
file mkdir $view_dir

# PARASITICS AND CLOCK
# A routed tile has its extracted SPEF beside the database, and the model then
# carries the tile's insertion delay in its arcs, measured from the clock pin.
# A placed tile has neither wires nor a tree, so its view has ideal clocks.
set spef [file rootname $::env(XTE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]

  # ASAP7 has one set of extraction rules, so the slow, typical and fast
  # parasitics are one extraction, copied under each corner's name.
  exec cp $spef $view_dir/${design}_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
# write_timing_model gives each input check one value, taken with an ideal
# edge at the clock pin and without derates, and each output one arc at its
# late arrival. The top derates delays but never check values, its tree
# reaches each tile with a slew of its own, and hold at the top needs each
# output's early arrival, which is up to 23 ps sooner at SS. So the checks are
# measured again here with sign-off's derates on, as tables over the data and
# the clock transition, and each output gets its late and its early arrival,
# both as tables over the clock transition and the load.
#
# Liberty has no early and late value for one arc, so each output carries two
# clocked arcs under the conditions core_clk and !core_clk. A timer enables
# both, since the clock is never constant, and takes the later for setup and
# the earlier for hold.
set model_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model_file.arcs
set clock [get_clocks core_clk]
set period [get_property $clock period]
set clock_port [get_ports core_clk]
set early_derate 0.95
set late_derate 1.05
set data_transitions {0 10 20 40 80 160}
set clock_transitions {0 15 30 60 120}

set model_in [open $model_file.arcs]
set text [read $model_in]
close $model_in
set checked {}
set launched {}
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related] && $related ne "core_clk"} {
    utl::error FLW 950 "The model relates $pin to $related; only core_clk is measured."
  } elseif {[regexp {timing_type : (setup_rising|hold_rising);} $line]} {
    lappend checked $pin
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    lappend launched $pin
  }
}
set checked [lsort -unique $checked]
set launched [lsort -unique $launched]
set check_ports [get_ports $checked]
set launch_ports [get_ports $launched]

proc port_slacks {ports side} {
  set values {}
  foreach port $ports {
    foreach edge {rise fall} {
      set value [get_property $port slack_${side}_$edge]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 951 "No $side path at [get_full_name $port] ($edge)."
      }
      dict set values [get_full_name $port] $edge $value
    }
  }
  return $values
}

set_input_delay 0 -clock $clock $check_ports
set_output_delay 0 -clock $clock $launch_ports
set checks {}
set arrivals {}
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port

  # Output arrivals without derates
  unset_timing_derate
  set_input_transition 0 $check_ports
  set late [port_slacks $launch_ports max]
  set early [port_slacks $launch_ports min]
  foreach pin $launched {
    foreach edge {rise fall} {
      dict set arrivals $pin $edge $clock_transition late [expr {$period - [dict get $late $pin $edge]}]
      dict set arrivals $pin $edge $clock_transition early [dict get $early $pin $edge]
    }
  }
  if {$clock_transition == 0} {
    set nominal_setup [port_slacks $check_ports max]
    set nominal_hold [port_slacks $check_ports min]
  }

  # Input checks with derates
  set_timing_derate -early $early_derate -cell_delay
  set_timing_derate -late $late_derate -cell_delay
  set_timing_derate -early $early_derate -net_delay
  set_timing_derate -late $late_derate -net_delay
  foreach data_transition $data_transitions {
    set_input_transition $data_transition $check_ports
    set setup [port_slacks $check_ports max]
    set hold [port_slacks $check_ports min]
    foreach pin $checked {
      foreach edge {rise fall} {
        dict set checks $pin setup_rising $edge $data_transition $clock_transition [expr {$period - [dict get $setup $pin $edge]}]
        dict set checks $pin hold_rising $edge $data_transition $clock_transition [expr {-[dict get $hold $pin $edge]}]
      }
    }
  }
}
unset_timing_derate
unset_input_delay -clock $clock $check_ports
unset_output_delay -clock $clock $launch_ports
set_input_transition 0 $clock_port
set_input_transition 0 $check_ports

# The model's own check values must come back from the measurement without
# derates at the grid's first point, or the method does not hold.
set worst_difference 0.0
set type ""
set edge ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^\s*values\("([^",]+)"\);} $line -> value] && $type in {setup_rising hold_rising} && $edge ne ""} {
    if {$type eq "setup_rising"} {
      set measured [expr {$period - [dict get $nominal_setup $pin $edge]}]
    } else {
      set measured [expr {-[dict get $nominal_hold $pin $edge]}]
    }
    set worst_difference [expr {max($worst_difference, abs($value - $measured))}]
    set edge ""
  }
}
if {$worst_difference > 0.5} {
  utl::error FLW 952 [format "The model's checks differ from those measured without derates by up to %.2f ps." $worst_difference]
}

# WRITING THE MODEL
proc row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# One timing group of the model, as its lines, becomes the groups that
# replace it.
proc timing_groups {pin group} {
  global checks arrivals data_transitions clock_transitions
  set type ""
  foreach line $group {
    regexp {timing_type : (\w+);} $line -> type
  }
  set clock_index [row $clock_transitions]
  set data_index [row $data_transitions]
  if {$type in {setup_rising hold_rising}} {
    set lines {}
    set skip 0
    foreach line $group {
      if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
        set rows {}
        foreach data_transition $data_transitions {
          lappend rows [row [lmap clock_transition $clock_transitions {dict get $checks $pin $type $edge $data_transition $clock_transition}]]
        }
        lappend lines "$indent${edge}_constraint(check_table) \{" "$indent  index_1($data_index);" \
          "$indent  index_2($clock_index);" "$indent  values([join $rows {, }]);"
        set skip 1
      } elseif {$skip && [regexp {^\s*values\(} $line]} {
        set skip 0
      } else {
        lappend lines $line
      }
    }
    return $lines
  }
  if {$type ne "rising_edge"} {
    return $group
  }
  set late {}
  set early {}
  set edge ""
  foreach line $group {
    if {[regexp {^(\s*)cell_(rise|fall)\(template_\d+\) \{} $line -> indent edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*index_1\((.*)\);} $line -> loads]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*values\("([^"]*)"\);} $line -> numbers]} {
      set values [split [string map {" " ""} $numbers] ,]
      foreach kind {late early} {
        set rows {}
        foreach clock_transition $clock_transitions {
          set shift [expr {[dict get $arrivals $pin $edge $clock_transition $kind] - [dict get $arrivals $pin $edge 0 late]}]
          lappend rows [row [lmap value $values {expr {$value + $shift}}]]
        }
        lappend $kind "${indent}cell_${edge}(arc_table) \{" "$indent  index_1($clock_index);" \
          "$indent  index_2($loads);" "$indent  values([join $rows {, }]);"
      }
      set edge ""
      continue
    }
    lappend late $line
    lappend early $line
    if {[regexp {^(\s*)timing_type : rising_edge;} $line -> indent]} {
      lappend late "${indent}when : \"core_clk\";"
      lappend early "${indent}when : \"!core_clk\";"
    }
  }
  return [concat $late $early]
}

set clock_index [row $clock_transitions]
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\(([^)]*)\);} $text -> loads]} {
  utl::error FLW 953 "The model has no load index in template_1."
}
set lines {}
set pin ""
set group {}
foreach line [split $text \n] {
  if {[regexp {^  lu_table_template\(template_1\)} $line]} {
    lappend lines "  lu_table_template(check_table) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    variable_2 : related_pin_transition;" \
      "    index_1([row $data_transitions]);" \
      "    index_2($clock_index);" \
      "  \}" \
      "  lu_table_template(arc_table) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1($clock_index);" \
      "    index_2($loads);" \
      "  \}"
  }
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^      timing\(\) \{} $line]} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend lines {*}[timing_groups $pin $group]
      set group {}
    }
  } else {
    lappend lines $line
  }
}
set model_out [open $model_file w]
puts -nonewline $model_out [join $lines \n]
close $model_out
file delete $model_file.arcs
utl::info FLW 954 [format "%s: %d inputs with check tables over data and clock transition, %d outputs with late and early arcs; model and measurement agree within %.2f ps." \
  ${design}_$corner [llength $checked] [llength $launched] $worst_difference]

# NETLISTS
# The routed netlist leaves out the cells without logic. The LVS netlist keeps
# taps, fillers and decaps, with every supply pin.
set block [ord::get_db_block]
if {$corner eq "typical"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_lvs.v
}

# ABSTRACT
# The abstract is kept only if every supply pin of the database is in it, with
# its use and the same shapes on the same layers.
if {$corner eq "typical"} {
  set lef $view_dir/$design.lef
  file delete $lef $lef.unchecked
  write_abstract_lef -bloat_occupied_layers $lef.unchecked

  set expected {}
  set wrong {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[llength $layers]} {
        dict set expected [$bterm getName] [list [$net getSigType] $layers]
        incr pins
      }
    }
    if {!$pins} {
      lappend wrong "[$net getName] has no pin shapes in the database"
    }
  }
  if {![dict size $expected]} {
    lappend wrong "the database has no supply pins"
  }

  set uses {}
  set shapes {}
  set pin ""
  set lef_file [open $lef.unchecked]
  foreach line [split [read $lef_file] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set uses $pin $use
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s} $line]} {
      dict lappend shapes $pin $pin_layer
    }
  }
  close $lef_file

  dict for {name pin} $expected {
    lassign $pin use layers
    if {![dict exists $shapes $name]} {
      lappend wrong "$name has no shapes"
    } elseif {![dict exists $uses $name] || [dict get $uses $name] ne $use} {
      lappend wrong "$name is not USE $use"
    } elseif {[lsort [dict get $shapes $name]] ne [lsort $layers]} {
      lappend wrong "$name has [llength [dict get $shapes $name]] shapes on [lsort -unique [dict get $shapes $name]],\
        the database [llength $layers] on [lsort -unique $layers]"
    } else {
      utl::info FLW 961 "Abstract pin $name: USE $use, [llength $layers] shapes on [lsort -unique $layers]."
    }
  }
  if {[llength $wrong]} {
    utl::error FLW 962 "Supply pins wrong in $lef.unchecked: [join $wrong {; }]."
  }
  file rename $lef.unchecked $lef
}
