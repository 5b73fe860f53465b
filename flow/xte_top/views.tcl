source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
# Each view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock-to-output. The corner's
# libraries include the SRAM and tile views.
set corner $::env(XTE_VIEW_CORNER)
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) typical $::env(XTE_TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

# MODEL MODE
# A timing model describes one mode, functional unless XTE_MODEL_MODE says
# shift. XTE_VIEW_MODE instead makes the session write that mode's SDC.
set model_mode func
if {[info exists ::env(XTE_MODEL_MODE)]} {
  set model_mode $::env(XTE_MODEL_MODE)
}
if {$model_mode ni {func shift}} {
  utl::error FLW 973 "XTE_MODEL_MODE is $model_mode, not func or shift."
}
set shift_model [expr {$model_mode eq "shift" && ![info exists ::env(XTE_VIEW_MODE)]}]

# OpenSTA passes no rising edge through the ICG while SE is held at 1, which
# would leave every gated register out of the shift model. Its session reads
# copies of the SEQ libraries without the condition on that clock arc.
if {$shift_model} {
  set copies $::env(OBJECTS_DIR)/views_liberty
  file mkdir $copies
  set read {}
  foreach library $libraries {
    if {[string match asap7sc7p5t_SEQ_* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      set dropped [regsub -all {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n} $text {\1} text]
      if {!$dropped} {
        utl::error FLW 984 "No ICG clock condition found in $library."
      }
      set library $copies/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
      utl::info FLW 972 "Read $library without $dropped ICG clock conditions."
    }
    lappend read $library
  }
  set libraries $read
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(XTE_ODB)
set view_dir $::env(XTE_VIEW_DIR)
file mkdir $view_dir

# A routed database has its extracted parasitics beside it. One that is not
# yet routed gets the placement estimate and writes no parasitics.
set spef [file rootname $::env(XTE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  utl::warn FLW 983 "No $spef, so the views use placement parasitics."
}
set ::clock_tree_built 1

# CONSTRAINTS
# A mode's constraints are written out flat, with the port budgets tied to
# the registers' mean arrival in this layout.
if {[info exists ::env(XTE_VIEW_MODE)]} {
  read_sdc flow/xte_top/xte_top_$::env(XTE_VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/xte_top_$::env(XTE_VIEW_MODE).sdc

# TIMING MODEL
# The functional model is named by its corner alone (xte_top_slow.lib), the
# shift model by mode and corner (xte_top_shift_slow.lib).
} elseif {$shift_model} {
  read_sdc flow/xte_top/xte_top_shift_views.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name xte_top_shift_$corner $view_dir/xte_top_shift_$corner.lib
} else {
  read_sdc flow/xte_top/xte_top_views.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name xte_top_$corner $view_dir/xte_top_$corner.lib

  # ASAP7 has one set of extraction rules, so the slow, typical and fast
  # parasitics are one extraction, copied under each corner's name.
  if {[file exists $spef]} {
    exec cp $spef $view_dir/xte_top_$corner.spef
  }
}

# NETLISTS
# The routed netlist leaves out the cells without logic. The LVS netlist keeps
# taps, fillers and decaps, with every supply pin.
set block [ord::get_db_block]
set typical [expr {$corner eq "typical" && $model_mode eq "func" && ![info exists ::env(XTE_VIEW_MODE)]}]
if {$typical} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $view_dir/xte_top.v
  write_verilog -include_pwr_gnd $view_dir/xte_top_lvs.v
}

# ABSTRACT
# The abstract is kept only if every supply pin of the database is in it, with
# its use and the same shapes on the same layers.
if {$typical} {
  set lef $view_dir/xte_top.lef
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
