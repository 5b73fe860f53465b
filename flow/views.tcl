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
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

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
